// ============================================================================
// spm_reorder.sv  Reply merge, reorder buffers and release registers
// ============================================================================

module spm_reorder
  import spm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_scan_en,
  input  logic                                test_mode,

  // Reply lanes of the groups, group g at lanes g*PORTS to g*PORTS+PORTS-1
  input  logic [GROUPS*PORTS-1:0]             rsp_valid,
  input  logic [GROUPS*PORTS*DATA_BITS-1:0]   rsp_data,

  // Read tags from the scheduler
  input  logic [PORTS-1:0]                    reply_valid,
  input  logic [PORTS*TAG_BITS-1:0]           reply_tag,

  // Release of the cycle that the next edge begins
  input  logic [TAG_BITS-1:0]                 release_tag,
  input  logic [PORTS-1:0]                    release_read,
  input  logic                                stall,
  input  logic                                stall_next,

  output logic [PORTS*DATA_BITS-1:0]          rdata
);

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [TAG_BITS-1:0]  tag;
    logic [GROUPS-1:0]    lane_valid;
    logic [DATA_BITS-1:0] merged;
    logic [DATA_BITS-1:0] entry [REORDER_ENTRIES];
    logic                 release_clock;
    logic [DATA_BITS-1:0] release_data;
    logic                 held_clock;
    logic [DATA_BITS-1:0] held_data;

    assign tag = reply_tag[p*TAG_BITS +: TAG_BITS];

    // ========================================================================
    // Merge
    // ========================================================================

    // Reply registers keep their last word while idle, so each lane is
    // masked with its own valid before the OR.
    always_comb begin
      merged = '0;
      for (int g = 0; g < GROUPS; g++) begin
        lane_valid[g] = rsp_valid[g*PORTS + p];
        merged        = merged | (rsp_data[(g*PORTS + p)*DATA_BITS +: DATA_BITS] & {DATA_BITS{lane_valid[g]}});
      end
    end

    // ========================================================================
    // Entries
    // ========================================================================

    for (genvar i = 0; i < REORDER_ENTRIES; i++) begin : g_entry
      logic                 entry_clock;
      logic [DATA_BITS-1:0] data;

      spm_clock_gate u_gate (
        .clk          (clk),
        .enable       (reply_valid[p] && tag == TAG_BITS'(i)),
        .test_scan_en (test_scan_en),
        .gated_clk    (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        data <= merged;
      end

      assign entry[i] = data;
    end

    // ========================================================================
    // Release and held registers
    // ========================================================================

    // The release register is loaded from the entry at every edge with a
    // pending release of this port, whether the cycle that the edge begins
    // is an array cycle or a stall cycle. A pending release stays pending
    // through stall cycles with the same tag, so the edge that begins its
    // array cycle loads the same entry again, with any reply written since.
    // The load therefore needs no word of the scheduler's stall decision,
    // whose path to a clock gate in the west strip could not meet the period
    // after routing.
    spm_clock_gate u_release_gate (
      .clk          (clk),
      .enable       (release_read[p]),
      .test_scan_en (test_scan_en),
      .gated_clk    (release_clock)
    );

    always_ff @(posedge release_clock or negedge rst_n) begin
      if (!rst_n) begin
        release_data <= '0;
      end else begin
        release_data <= entry[release_tag];
      end
    end

    // The held register keeps the word of the last array cycle, which the
    // port shows while stall is high.
    spm_clock_gate u_held_gate (
      .clk          (clk),
      .enable       (!stall),
      .test_scan_en (test_scan_en),
      .gated_clk    (held_clock)
    );

    always_ff @(posedge held_clock or negedge rst_n) begin
      if (!rst_n) begin
        held_data <= '0;
      end else begin
        held_data <= release_data;
      end
    end

    assign rdata[p*DATA_BITS +: DATA_BITS] = stall ? held_data : release_data;

    // ========================================================================
    // Assertions
    // ========================================================================

    // The entry of a reply is released no earlier than the edge after its
    // write. Counted from the release tag of the coming edge, the reply's tag
    // lies 1 to 13 entries ahead, or 0 ahead while the coming cycle stalls.
    logic [TAG_BITS-1:0] lead;

    assign lead = tag - release_tag;

    assert property (@(posedge clk) disable iff (!rst_n || test_mode) $onehot0(lane_valid))
      else $error("two groups replied on port %0d", p);

    assert property (@(posedge clk) disable iff (!rst_n || test_mode) (lane_valid != '0) == reply_valid[p])
      else $error("reply on port %0d does not match the read-tag pipeline", p);

    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
                     !reply_valid[p] || (lead <= TAG_BITS'(13) && (lead != '0 || stall_next)))
      else $error("reply on port %0d written at or after its release", p);
  end

endmodule
