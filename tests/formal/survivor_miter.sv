// Slot length survivor miter

module survivor_miter (
  input wire        clk,
  input wire        rst_n,
  input wire [15:0] window_us,
  input wire [15:0] timeout_us,
  input wire [3:0]  desc_valid,
  input wire [47:0] desc_length,
  input wire [15:0] desc_mcs,
  input wire [3:0]  desc_dcm,
  input wire [3:0]  drop_valid,
  input wire [11:0] drop_slot,
  input wire [3:0]  drop_first,
  input wire [3:0]  drop_ended,
  input wire [3:0]  header_valid,
  input wire [11:0] header_slot,
  input wire [3:0]  end_valid,
  input wire [11:0] end_slot,
  input wire        dec_valid,
  input wire [1:0]  dec_kind,
  input wire [2:0]  dec_slot,
  input wire [1:0]  dec_tag,
  input wire [15:0] dec_hash,
  input wire        scan_en
);

  localparam [1:0] FREE = 2'd0;
  localparam [1:0] FILLING = 2'd1;
  localparam [1:0] HELD = 2'd2;

  // outputs of both copies
  wire [3:0]  original_alloc_valid, mutant_alloc_valid;
  wire [11:0] original_alloc_slot, mutant_alloc_slot;
  wire [3:0]  original_alloc_first, mutant_alloc_first;
  wire [7:0]  original_alloc_tag, mutant_alloc_tag;
  wire [11:0] original_alloc_copies, mutant_alloc_copies;
  wire [3:0]  original_event_first, mutant_event_first;
  wire [3:0]  original_event_later, mutant_event_later;
  wire [3:0]  original_event_noslot, mutant_event_noslot;
  wire        original_event_false_match, mutant_event_false_match;
  wire        original_event_stale, mutant_event_stale;
  wire [4:0]  original_event_timeout, mutant_event_timeout;
  wire        original_event_pass, mutant_event_pass;
  wire [9:0]  original_slot_state, mutant_slot_state;
  wire [14:0] original_slot_copies, mutant_slot_copies;

  scb_slot_manager original (
    .*,
    .alloc_valid       (original_alloc_valid),
    .alloc_slot        (original_alloc_slot),
    .alloc_first       (original_alloc_first),
    .alloc_tag         (original_alloc_tag),
    .alloc_copies      (original_alloc_copies),
    .event_first       (original_event_first),
    .event_later       (original_event_later),
    .event_noslot      (original_event_noslot),
    .event_false_match (original_event_false_match),
    .event_stale       (original_event_stale),
    .event_timeout     (original_event_timeout),
    .event_pass        (original_event_pass),
    .slot_state        (original_slot_state),
    .slot_copies       (original_slot_copies)
  );

  // The mutation is applied to this copy after elaboration.
  scb_slot_manager mutant (
    .*,
    .alloc_valid       (mutant_alloc_valid),
    .alloc_slot        (mutant_alloc_slot),
    .alloc_first       (mutant_alloc_first),
    .alloc_tag         (mutant_alloc_tag),
    .alloc_copies      (mutant_alloc_copies),
    .event_first       (mutant_event_first),
    .event_later       (mutant_event_later),
    .event_noslot      (mutant_event_noslot),
    .event_false_match (mutant_event_false_match),
    .event_stale       (mutant_event_stale),
    .event_timeout     (mutant_event_timeout),
    .event_pass        (mutant_event_pass),
    .slot_state        (mutant_slot_state),
    .slot_copies       (mutant_slot_copies)
  );

  // Hold the reset from the start up to the first clock edge. It is free
  // after that, so it can be asserted again at any time.
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // compare every output
  always_comb begin
    assert (original_alloc_valid == mutant_alloc_valid);
    assert (original_alloc_slot == mutant_alloc_slot);
    assert (original_alloc_first == mutant_alloc_first);
    assert (original_alloc_tag == mutant_alloc_tag);
    assert (original_alloc_copies == mutant_alloc_copies);
    assert (original_event_first == mutant_event_first);
    assert (original_event_later == mutant_event_later);
    assert (original_event_noslot == mutant_event_noslot);
    assert (original_event_false_match == mutant_event_false_match);
    assert (original_event_stale == mutant_event_stale);
    assert (original_event_timeout == mutant_event_timeout);
    assert (original_event_pass == mutant_event_pass);
    assert (original_slot_state == mutant_slot_state);
    assert (original_slot_copies == mutant_slot_copies);
  end

`ifndef OUTPUTS_ONLY
  // Compare every other register except the slot-4 length. These
  // invariants make the induction close, and they are proven as well.
  always_comb begin
    assert (original.prescale_q == mutant.prescale_q);
    assert (original.dec_valid_q == mutant.dec_valid_q);
    assert (original.dec_kind_q == mutant.dec_kind_q);
    assert (original.dec_slot_q == mutant.dec_slot_q);
    assert (original.dec_tag_q == mutant.dec_tag_q);
    assert (original.dec_hash_q == mutant.dec_hash_q);
    assert (original.tag_q == mutant.tag_q);
    assert (original.writers_q == mutant.writers_q);
    assert (original.hash_valid_q == mutant.hash_valid_q);
    assert (original.header_sent_q == mutant.header_sent_q);
    assert (original.matchable_q == mutant.matchable_q);
    assert (original.restart_q == mutant.restart_q);
    assert (original.expired_q == mutant.expired_q);
    assert (original.room_q == mutant.room_q);
    assert (original.taken_q == mutant.taken_q);
    assert (original.taken_channel_q == mutant.taken_channel_q);
    assert (original.desc_length_q == mutant.desc_length_q);
    assert (original.desc_mcs_q == mutant.desc_mcs_q);
    assert (original.desc_dcm_q == mutant.desc_dcm_q);
    assert (original.length_q[47:0] == mutant.length_q[47:0]);
    assert (original.mcs_q == mutant.mcs_q);
    assert (original.dcm_q == mutant.dcm_q);
    assert (original.hash_q == mutant.hash_q);
    assert (original.age_q == mutant.age_q);
  end

  // tie the allocation flags to the slot states
  always_comb begin
    for (int slot = 0; slot < 5; slot++) begin
      if (original.taken_q[slot]) begin
        assert (original.state_q[2*slot +: 2] == FILLING);
      end
      if (original.matchable_q[slot]) begin
        assert (original.state_q[2*slot +: 2] == HELD && !original.taken_q[slot]);
      end
    end
  end

  // The slot-4 lengths agree once an allocation has loaded them, which is
  // the cycle after the slot was taken. A free slot is never compared.
  always_comb begin
    if (original.state_q[9:8] != FREE && !original.taken_q[4]) begin
      assert (original.length_q[59:48] == mutant.length_q[59:48]);
    end
  end
`endif

endmodule
