// Register port, sample side

module scb_regs_sample (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  output wire [15:0]  window_us,
  output wire [15:0]  timeout_us,
  input  wire [3:0]   event_overflow,
  input  wire [3:0]   event_first,
  input  wire [3:0]   event_later,
  input  wire [3:0]   event_noslot,
  input  wire         event_false_match,
  input  wire         event_stale,
  input  wire [4:0]   event_timeout,
  input  wire         event_pass,
  input  wire [9:0]   slot_state,
  input  wire [14:0]  slot_copies,
  output wire         sample_ready,
  output wire         config_ack,
  output wire         snapshot_request,
  output wire [200:0] snapshot_data,
  input  wire         fabric_ready_sync,
  input  wire         config_request_sync,
  input  wire         snapshot_ack_sync,
  input  wire [31:0]  config_held
);

  localparam [15:0] WINDOW_RESET = 16'h0200;
  localparam [15:0] TIMEOUT_RESET = 16'h0800;

  integer c;

  reg  [1:0]   startup_q;
  reg          ready_q;
  wire         config_load;
  wire         config_clk;
  reg          ack_q;
  reg  [15:0]  window_q;
  reg  [15:0]  timeout_q;
  reg  [2:0]   noslot_count;
  reg  [2:0]   first_count;
  reg  [2:0]   later_count;
  reg  [2:0]   timeout_count;
  reg  [63:0]  overflow_q;
  reg  [15:0]  noslot_q;
  reg  [15:0]  false_match_q;
  reg  [15:0]  stale_q;
  reg  [15:0]  timeouts_q;
  reg  [15:0]  first_q;
  reg  [15:0]  later_q;
  reg  [15:0]  passes_q;
  wire [15:0]  noslot_next;
  wire [15:0]  false_match_next;
  wire [15:0]  stale_next;
  wire [15:0]  timeouts_next;
  wire [15:0]  first_next;
  wire [15:0]  later_next;
  wire [15:0]  passes_next;
  wire         snapshot_capture;
  wire         snapshot_clk;
  reg          request_q;
  reg  [200:0] snapshot_q;

  // Hold the ready flag low for four cycles after reset. The fabric side then
  // sees it fall, and the synchronized request has settled before it is used.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_q <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      if (startup_q != 2'd3) begin
        startup_q <= startup_q + 2'd1;
      end
      ready_q <= startup_q == 2'd3;
    end
  end

  // receive configuration
  assign config_load = ready_q && fabric_ready_sync && config_request_sync != ack_q;

  // While the ready flag is low, the acknowledge follows the request toggle
  // without loading. The reset clears only this side of the handshake, and the
  // held copy may still hold the values of the last handshake before it; the
  // fabric side sends its current values once it sees the ready flag again.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (!ready_q || config_load) begin
      ack_q <= config_request_sync;
    end
  end

  scb_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= WINDOW_RESET;
      timeout_q <= TIMEOUT_RESET;
    end else begin
      window_q <= config_held[15:0];
      timeout_q <= config_held[31:16];
    end
  end

  // count events of one cycle
  always @* begin
    noslot_count = 3'd0;
    first_count = 3'd0;
    later_count = 3'd0;
    timeout_count = 3'd0;
    for (c = 0; c < 4; c = c + 1) begin
      noslot_count = noslot_count + {2'd0, event_noslot[c]};
      first_count = first_count + {2'd0, event_first[c]};
      later_count = later_count + {2'd0, event_later[c]};
    end
    for (c = 0; c < 5; c = c + 1) begin
      timeout_count = timeout_count + {2'd0, event_timeout[c]};
    end
  end

  // The slot manager registers its events at the edge that updates the slot
  // records, one edge before they are counted here. The counters' next values
  // therefore belong to the same sample cycle as slot_state and slot_copies.
  assign noslot_next = noslot_q + {13'd0, noslot_count};
  assign false_match_next = false_match_q + {15'd0, event_false_match};
  assign stale_next = stale_q + {15'd0, event_stale};
  assign timeouts_next = timeouts_q + {13'd0, timeout_count};
  assign first_next = first_q + {13'd0, first_count};
  assign later_next = later_q + {13'd0, later_count};
  assign passes_next = passes_q + {15'd0, event_pass};

  // update counters
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_q <= 64'd0;
      noslot_q <= 16'd0;
      false_match_q <= 16'd0;
      stale_q <= 16'd0;
      timeouts_q <= 16'd0;
      first_q <= 16'd0;
      later_q <= 16'd0;
      passes_q <= 16'd0;
    end else begin
      for (c = 0; c < 4; c = c + 1) begin
        overflow_q[16*c +: 16] <= overflow_q[16*c +: 16] + {15'd0, event_overflow[c]};
      end
      noslot_q <= noslot_next;
      false_match_q <= false_match_next;
      stale_q <= stale_next;
      timeouts_q <= timeouts_next;
      first_q <= first_next;
      later_q <= later_next;
      passes_q <= passes_next;
    end
  end

  // take a snapshot whenever the fabric side has taken the last one
  assign snapshot_capture = ready_q && snapshot_ack_sync == request_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else if (snapshot_capture) begin
      request_q <= !request_q;
    end
  end

  scb_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // The snapshot has no reset, because a sample reset could otherwise change
  // it while the fabric side copies it. The fabric reads it only after a request.
  // The overflow events enter the counters at the edge where the slot manager
  // acts on the drop, so those counters are taken as they stand; the others
  // are taken with this cycle's events added.
  always @(posedge snapshot_clk) begin
    snapshot_q <= {passes_next, later_next, first_next, timeouts_next, stale_next, false_match_next, noslot_next, overflow_q, slot_copies, slot_state};
  end

  assign window_us = window_q;
  assign timeout_us = timeout_q;
  assign sample_ready = ready_q;
  assign config_ack = ack_q;
  assign snapshot_request = request_q;
  assign snapshot_data = snapshot_q;

endmodule
