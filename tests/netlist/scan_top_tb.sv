// ============================================================================
// scan_top_tb.sv  Staggered-phase load, capture and flush of the top
// ============================================================================

`timescale 1ns / 1ps

module scan_top_tb;

  import scan_check_pkg::*;

  // ==========================================================================
  // Top pins
  // ==========================================================================
  logic         clk;
  logic         rst_n;
  logic [7:0]   ls_valid;
  logic [7:0]   ls_write;
  logic [95:0]  ls_addr;
  logic [255:0] ls_wdata;
  logic [255:0] ls_rdata;
  logic         stall;
  logic         pclk;
  logic         presetn;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         test_clk;
  logic         test_mode;
  logic         test_scan_en;
  logic [5:0]   scan_in;
  logic [5:0]   scan_out;

  spm dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ls0_valid    (ls_valid[0]),
    .ls0_write    (ls_write[0]),
    .ls0_addr     (ls_addr[0*12 +: 12]),
    .ls0_wdata    (ls_wdata[0*32 +: 32]),
    .ls0_rdata    (ls_rdata[0*32 +: 32]),
    .ls1_valid    (ls_valid[1]),
    .ls1_write    (ls_write[1]),
    .ls1_addr     (ls_addr[1*12 +: 12]),
    .ls1_wdata    (ls_wdata[1*32 +: 32]),
    .ls1_rdata    (ls_rdata[1*32 +: 32]),
    .ls2_valid    (ls_valid[2]),
    .ls2_write    (ls_write[2]),
    .ls2_addr     (ls_addr[2*12 +: 12]),
    .ls2_wdata    (ls_wdata[2*32 +: 32]),
    .ls2_rdata    (ls_rdata[2*32 +: 32]),
    .ls3_valid    (ls_valid[3]),
    .ls3_write    (ls_write[3]),
    .ls3_addr     (ls_addr[3*12 +: 12]),
    .ls3_wdata    (ls_wdata[3*32 +: 32]),
    .ls3_rdata    (ls_rdata[3*32 +: 32]),
    .ls4_valid    (ls_valid[4]),
    .ls4_write    (ls_write[4]),
    .ls4_addr     (ls_addr[4*12 +: 12]),
    .ls4_wdata    (ls_wdata[4*32 +: 32]),
    .ls4_rdata    (ls_rdata[4*32 +: 32]),
    .ls5_valid    (ls_valid[5]),
    .ls5_write    (ls_write[5]),
    .ls5_addr     (ls_addr[5*12 +: 12]),
    .ls5_wdata    (ls_wdata[5*32 +: 32]),
    .ls5_rdata    (ls_rdata[5*32 +: 32]),
    .ls6_valid    (ls_valid[6]),
    .ls6_write    (ls_write[6]),
    .ls6_addr     (ls_addr[6*12 +: 12]),
    .ls6_wdata    (ls_wdata[6*32 +: 32]),
    .ls6_rdata    (ls_rdata[6*32 +: 32]),
    .ls7_valid    (ls_valid[7]),
    .ls7_write    (ls_write[7]),
    .ls7_addr     (ls_addr[7*12 +: 12]),
    .ls7_wdata    (ls_wdata[7*32 +: 32]),
    .ls7_rdata    (ls_rdata[7*32 +: 32]),
    .stall        (stall),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Pin values by name, for the chain map
  // ==========================================================================
  function automatic logic pin_bit(string name, int index);
    case (name)
      "ls_write":   return ls_write[index];
      "ls_addr":    return ls_addr[index];
      "ls_wdata":   return ls_wdata[index];
      "ls_rdata":   return ls_rdata[index];
      "apb_rdata":  return apb_rdata[index];
      "apb_ready":  return apb_ready;
      "apb_slverr": return apb_slverr;
      default: begin
        $display("SCAN FAIL: the map names an unknown pin %s", name);
        $finish;
        return 1'b0;
      end
    endcase
  endfunction

  // ==========================================================================
  // Test clock
  // ==========================================================================
  // The bench drives test_clk alone. The test clock generator turns it into
  // the four shift phases, so one shift takes four test_clk cycles, and the
  // generator passes no pulse for four cycles after each change of
  // test_scan_en. A cycle starts and ends in the middle of the low phase,
  // where the bench changes its inputs, away from either edge.
  localparam realtime QUARTER_PERIOD = 2.5ns;

  task automatic test_cycle();
    #QUARTER_PERIOD;
    test_clk = 1'b1;
    #(2 * QUARTER_PERIOD);
    test_clk = 1'b0;
    #QUARTER_PERIOD;
  endtask

  chain_map    map;
  shift_record record;
  int          failures;

  // One shift: scan_out is sampled before the phase-0 pulse, after which
  // it changes, and scan_in is set up before the phase-3 pulse, on which
  // group 3 samples it.
  task automatic shift_value(bit [CHAINS-1:0] value);
    record.shifted_out.push_back(scan_out);
    record.shifted_in.push_back(value);
    repeat (3) test_cycle();
    scan_in = value;
    test_cycle();
  endtask

  task automatic shift(int count);
    for (int n = 0; n < count; n++) begin
      shift_value(CHAINS'($urandom));
    end
  endtask

  task automatic set_scan_enable(bit value);
    test_scan_en = value;
    repeat (4) test_cycle();
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  string map_file;
  int    load_end;
  int    last;
  bit    loaded   [CHAINS][MAX_FLOPS];
  bit    captured [CHAINS][MAX_FLOPS];

  task automatic note_loaded();
    load_end = record.shifts();
    for (int k = 0; k < CHAINS; k++) begin
      for (int p = 0; p < map.flops[k]; p++) begin
        loaded[k][p] = record.held(k, p, load_end);
      end
    end
  endtask

  // Random load, with every select flip-flop loaded with the complement of
  // its last bit. The bit that ends at position p is shifted in p shifts
  // before the end of the load.
  task automatic load_inverted_selects();
    bit [CHAINS-1:0] values [] = new[map.longest];
    foreach (values[n]) begin
      values[n] = CHAINS'($urandom);
    end
    foreach (map.observes[i]) begin
      observe_t item = map.observes[i];
      if (item.selected) begin
        int              n     = map.longest - 1 - item.select_position;
        bit [CHAINS-1:0] value = values[n];
        value[item.select_chain] = !loaded[item.select_chain][item.select_position];
        values[n]                = value;
      end
    end
    foreach (values[n]) begin
      shift_value(values[n]);
    end
  endtask

  // Every output register drives its pin directly, so the pin shows the
  // loaded bit. A selected output is checked only while its select
  // flip-flop holds the select value.
  int observe_checks [];

  task automatic check_outputs();
    int errors  = 0;
    int checked = 0;
    foreach (map.observes[i]) begin
      observe_t item = map.observes[i];
      logic     value;
      if (item.selected && loaded[item.select_chain][item.select_position] != item.select_value) begin
        continue;
      end
      value = pin_bit(item.pin, item.index);
      checked++;
      observe_checks[i]++;
      if (value !== loaded[item.chain][item.position]) begin
        if (errors < 10) begin
          $display("output %s[%0d] reads %b, chain %0d bit %0d was loaded with %b%s", item.pin, item.index,
                   value, item.chain, item.position, loaded[item.chain][item.position],
                   item.selected ? $sformatf(" (select chain %0d bit %0d at %b)", item.select_chain,
                                             item.select_position, item.select_value) : "");
        end
        errors++;
      end
    end
    $display("outputs: %0d of %0d checked show their loaded register, %0d skipped on their select",
             checked - errors, checked, map.observes.size() - checked);
    failures += errors;
  endtask

  // Every selected output must have been checked in one of the loads, so
  // that both sides of each select are seen.
  int selected;

  task automatic check_select_coverage();
    int unchecked = 0;
    selected = 0;
    foreach (map.observes[i]) begin
      observe_t item = map.observes[i];
      if (!item.selected) begin
        continue;
      end
      selected++;
      if (observe_checks[i] == 0) begin
        if (unchecked < 10) begin
          $display("selected output %s[%0d] from chain %0d bit %0d never checked, select chain %0d bit %0d = %b",
                   item.pin, item.index, item.chain, item.position, item.select_chain, item.select_position,
                   item.select_value);
        end
        unchecked++;
      end
    end
    $display("selected outputs: %0d of %0d checked in at least one load", selected - unchecked, selected);
    failures += unchecked;
  endtask

  // Expected state after one capture pulse, where the map knows it
  task automatic expect_capture();
    foreach (loaded[k]) begin
      captured[k] = loaded[k];
    end
    foreach (map.captures[i]) begin
      capture_t item   = map.captures[i];
      bit       enable = 1'b1;
      bit       value;
      if (item.enable.kind == SOURCE_PIN) begin
        enable = pin_bit(item.enable.pin, item.enable.index);
      end else if (item.enable.kind == SOURCE_FLOP) begin
        enable = loaded[item.enable.chain][item.enable.position];
      end
      if (item.data.kind == SOURCE_PIN) begin
        value = pin_bit(item.data.pin, item.data.index);
      end else begin
        value = loaded[item.data.chain][item.data.position];
      end
      captured[item.chain][item.position] = enable ? value : loaded[item.chain][item.position];
    end
  endtask

  task automatic check_capture();
    int errors = 0;
    foreach (map.captures[i]) begin
      capture_t item = map.captures[i];
      int       s    = load_end + map.flops[item.chain] - 1 - item.position;
      if (record.unloaded(item.chain, s) != captured[item.chain][item.position]) begin
        if (errors < 10 || $test$plusargs("verbose")) begin
          $display("capture: chain %0d bit %0d unloads %b, %b expected (loaded %b)", item.chain, item.position,
                   record.unloaded(item.chain, s), captured[item.chain][item.position],
                   loaded[item.chain][item.position]);
        end
        errors++;
      end
    end
    $display("captures: %0d of %0d known captures unloaded as expected", map.captures.size() - errors,
             map.captures.size());
    failures += errors;
  endtask

  // The flush after the unload must return every bit after exactly the
  // chain's length.
  task automatic check_flush();
    for (int k = 0; k < CHAINS; k++) begin
      int length = map.flops[k];
      int errors = record.flush_errors(k, length, load_end + length, last);
      if (errors == 0) begin
        $display("chain %0d: %0d flip-flops behind %0d lockup latches, %0d bits flushed unchanged", k, length,
                 map.latches[k], last - load_end - length);
      end else begin
        $display("chain %0d: %0d of %0d flushed bits wrong at %0d flip-flops; the flush fits %0d best", k, errors,
                 last - load_end - length, length, record.best_length(k, load_end, last, map.longest));
        failures++;
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    string problem;
    int    gate_errors;

    map    = new();
    record = new();
    if (!$value$plusargs("map=%s", map_file)) begin
      map_file = "top.map";
    end
    problem = map.read(map_file);
    if (problem != "") begin
      $display("SCAN FAIL: %s", problem);
      $finish;
    end

    // Functional mode first, so that the test clock generator's flip-flops,
    // which have no reset, take their value from test_clk.
    clk          = 1'b0;
    pclk         = 1'b0;
    rst_n        = 1'b1;
    presetn      = 1'b1;
    test_clk     = 1'b0;
    test_mode    = 1'b0;
    test_scan_en = 1'b0;
    scan_in      = '0;
    {ls_valid, ls_write, ls_addr, ls_wdata} = '0;
    {apb_sel, apb_enable, apb_write, apb_addr, apb_wdata} = '0;
    repeat (4) test_cycle();

    // Test mode with the resets held high
    test_mode = 1'b1;
    set_scan_enable(1'b1);

    // Two loads, the second with every select flip-flop inverted
    observe_checks = new[map.observes.size()];
    shift(map.longest);
    note_loaded();
    check_outputs();
    load_inverted_selects();
    note_loaded();
    check_outputs();
    check_select_coverage();

    // Capture of random port values
    ls_valid  = 8'($urandom);
    ls_write  = 8'($urandom);
    ls_addr   = {$urandom, $urandom, $urandom};
    for (int p = 0; p < 8; p++) begin
      ls_wdata[p*32 +: 32] = $urandom;
    end
    apb_sel   = 1'($urandom);
    apb_addr  = 12'($urandom);
    apb_wdata = $urandom;
    expect_capture();

    // scan_out is gated by test_scan_en, so it stays low through capture.
    gate_errors  = 0;
    test_scan_en = 1'b0;
    repeat (5) begin
      test_cycle();
      gate_errors += int'(scan_out != '0);
    end
    set_scan_enable(1'b1);
    $display("scan_out gating: %0d samples with scan_out high in capture", gate_errors);
    failures += gate_errors;

    // Unload, then flush
    shift(map.longest);
    shift(map.longest + 16);
    last = record.shifts();
    check_capture();
    check_flush();

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d known captures, %0d outputs, %0d of them selected", CHAINS,
               map.captures.size(), map.observes.size(), selected);
    end else begin
      $display("SCAN FAIL: %0d errors", failures);
    end
    $finish;
  end

endmodule
