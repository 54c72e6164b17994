// Clock gate cell model for formal

// Keep the gate as a latch on the real clock rather than an enable on one
// global clock, so that the proof also covers when the gate samples its
// enable. The latch is open while CLK is low and GCLK is CLK and the latched
// enable.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
