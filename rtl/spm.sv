// ============================================================================
// spm.sv  Scratchpad top level
// ============================================================================

module spm
  import spm_pkg::*;
(
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,
  // Load/store port 0
  input  logic        ls0_valid,
  input  logic        ls0_write,
  input  logic [11:0] ls0_addr,
  input  logic [31:0] ls0_wdata,
  output logic [31:0] ls0_rdata,
  // Load/store port 1
  input  logic        ls1_valid,
  input  logic        ls1_write,
  input  logic [11:0] ls1_addr,
  input  logic [31:0] ls1_wdata,
  output logic [31:0] ls1_rdata,
  // Load/store port 2
  input  logic        ls2_valid,
  input  logic        ls2_write,
  input  logic [11:0] ls2_addr,
  input  logic [31:0] ls2_wdata,
  output logic [31:0] ls2_rdata,
  // Load/store port 3
  input  logic        ls3_valid,
  input  logic        ls3_write,
  input  logic [11:0] ls3_addr,
  input  logic [31:0] ls3_wdata,
  output logic [31:0] ls3_rdata,
  // Load/store port 4
  input  logic        ls4_valid,
  input  logic        ls4_write,
  input  logic [11:0] ls4_addr,
  input  logic [31:0] ls4_wdata,
  output logic [31:0] ls4_rdata,
  // Load/store port 5
  input  logic        ls5_valid,
  input  logic        ls5_write,
  input  logic [11:0] ls5_addr,
  input  logic [31:0] ls5_wdata,
  output logic [31:0] ls5_rdata,
  // Load/store port 6
  input  logic        ls6_valid,
  input  logic        ls6_write,
  input  logic [11:0] ls6_addr,
  input  logic [31:0] ls6_wdata,
  output logic [31:0] ls6_rdata,
  // Load/store port 7
  input  logic        ls7_valid,
  input  logic        ls7_write,
  input  logic [11:0] ls7_addr,
  input  logic [31:0] ls7_wdata,
  output logic [31:0] ls7_rdata,
  output logic        stall,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Test
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        test_scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic [GROUPS-1:0] group_clk;
  logic              core_clk;
  logic              apb_clk;
  logic              core_rst_n;
  logic              apb_rst_n;

  spm_test_clock u_test_clock (
    .clk          (clk),
    .pclk         (pclk),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .group_clk    (group_clk),
    .top_core_clk (core_clk),
    .top_apb_clk  (apb_clk)
  );

  spm_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  spm_reset_sync u_apb_reset (
    .clk        (apb_clk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .sync_rst_n (apb_rst_n)
  );

  // ==========================================================================
  // Load/store ports
  // ==========================================================================

  logic [PORTS-1:0]           ls_valid;
  logic [PORTS-1:0]           ls_write;
  logic [PORTS*ADDR_BITS-1:0] ls_addr;
  logic [PORTS*DATA_BITS-1:0] ls_wdata;
  logic [PORTS*DATA_BITS-1:0] ls_rdata;

  assign ls_valid = {ls7_valid, ls6_valid, ls5_valid, ls4_valid, ls3_valid, ls2_valid, ls1_valid, ls0_valid};
  assign ls_write = {ls7_write, ls6_write, ls5_write, ls4_write, ls3_write, ls2_write, ls1_write, ls0_write};
  assign ls_addr  = {ls7_addr, ls6_addr, ls5_addr, ls4_addr, ls3_addr, ls2_addr, ls1_addr, ls0_addr};
  assign ls_wdata = {ls7_wdata, ls6_wdata, ls5_wdata, ls4_wdata, ls3_wdata, ls2_wdata, ls1_wdata, ls0_wdata};

  assign {ls7_rdata, ls6_rdata, ls5_rdata, ls4_rdata, ls3_rdata, ls2_rdata, ls1_rdata, ls0_rdata} = ls_rdata;

  // ==========================================================================
  // Ingress and scheduler
  // ==========================================================================

  logic [PORTS*BANKS-1:0]     port_select;
  logic [PORTS-1:0]           port_write;
  logic [PORTS*WORD_BITS-1:0] port_word;
  logic [PORTS*DATA_BITS-1:0] port_wdata;
  logic [TAG_BITS-1:0]        array_count;
  logic [TAG_BITS-1:0]        release_tag;
  logic [PORTS-1:0]           release_read;

  logic                       bist_stall;
  logic                       stall_next;
  logic [BANKS-1:0]           service_valid;
  logic [BANKS*PORT_BITS-1:0] service_port;
  logic [PORTS-1:0]           reply_valid;
  logic [PORTS*TAG_BITS-1:0]  reply_tag;
  logic [BANKS-1:0]           bank_waiting;
  logic                       scheduler_empty;

  spm_ingress u_ingress (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .stall        (stall),
    .ls_valid     (ls_valid),
    .ls_write     (ls_write),
    .ls_addr      (ls_addr),
    .ls_wdata     (ls_wdata),
    .port_select  (port_select),
    .port_write   (port_write),
    .port_word    (port_word),
    .port_wdata   (port_wdata),
    .array_count  (array_count),
    .release_tag  (release_tag),
    .release_read (release_read)
  );

  spm_scheduler u_scheduler (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .bist_stall    (bist_stall),
    .port_select   (port_select),
    .port_write    (port_write),
    .array_count   (array_count),
    .stall         (stall),
    .stall_next    (stall_next),
    .service_valid (service_valid),
    .service_port  (service_port),
    .reply_valid   (reply_valid),
    .reply_tag     (reply_tag),
    .bank_waiting  (bank_waiting),
    .empty         (scheduler_empty)
  );

  // ==========================================================================
  // Spine and bank groups
  // ==========================================================================

  localparam int GROUP_PORT_BITS = BANKS_PER_GROUP * PORT_BITS;

  logic [PORTS-1:0]           req_valid [GROUPS];
  logic [PORTS-1:0]           req_write [GROUPS];
  logic [PORTS-1:0]           req_bank  [GROUPS];
  logic [PORTS*WORD_BITS-1:0] req_addr  [GROUPS];
  logic [PORTS*DATA_BITS-1:0] req_wdata [GROUPS];
  logic [BANKS_PER_GROUP-1:0] srv_valid [GROUPS];
  logic [GROUP_PORT_BITS-1:0] srv_port  [GROUPS];
  logic [PORTS-1:0]           rsp_valid [GROUPS];
  logic [PORTS*DATA_BITS-1:0] rsp_data  [GROUPS];
  logic [BANKS_PER_GROUP-1:0] bist_fail [GROUPS];
  logic [CHAINS-1:0]          group_scan_in  [GROUPS];
  logic [CHAINS-1:0]          group_scan_out [GROUPS];

  logic                       bist_enable;
  logic                       bist_men;
  logic                       bist_wen;
  logic                       bist_ren;
  logic [WORD_BITS-1:0]       bist_addr;
  logic                       bist_pattern;
  logic                       bist_check;
  logic                       bist_clear;

  spm_spine #(
    .GROUP (0)
  ) u_spine0 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_scan_en  (test_scan_en),
    .port_select   (port_select),
    .port_write    (port_write),
    .port_word     (port_word),
    .port_wdata    (port_wdata),
    .service_valid (service_valid[0*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .service_port  (service_port[0*GROUP_PORT_BITS +: GROUP_PORT_BITS]),
    .req_valid     (req_valid[0]),
    .req_write     (req_write[0]),
    .req_bank      (req_bank[0]),
    .req_addr      (req_addr[0]),
    .req_wdata     (req_wdata[0]),
    .srv_valid     (srv_valid[0]),
    .srv_port      (srv_port[0])
  );

  spm_spine #(
    .GROUP (1)
  ) u_spine1 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_scan_en  (test_scan_en),
    .port_select   (port_select),
    .port_write    (port_write),
    .port_word     (port_word),
    .port_wdata    (port_wdata),
    .service_valid (service_valid[1*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .service_port  (service_port[1*GROUP_PORT_BITS +: GROUP_PORT_BITS]),
    .req_valid     (req_valid[1]),
    .req_write     (req_write[1]),
    .req_bank      (req_bank[1]),
    .req_addr      (req_addr[1]),
    .req_wdata     (req_wdata[1]),
    .srv_valid     (srv_valid[1]),
    .srv_port      (srv_port[1])
  );

  spm_spine #(
    .GROUP (2)
  ) u_spine2 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_scan_en  (test_scan_en),
    .port_select   (port_select),
    .port_write    (port_write),
    .port_word     (port_word),
    .port_wdata    (port_wdata),
    .service_valid (service_valid[2*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .service_port  (service_port[2*GROUP_PORT_BITS +: GROUP_PORT_BITS]),
    .req_valid     (req_valid[2]),
    .req_write     (req_write[2]),
    .req_bank      (req_bank[2]),
    .req_addr      (req_addr[2]),
    .req_wdata     (req_wdata[2]),
    .srv_valid     (srv_valid[2]),
    .srv_port      (srv_port[2])
  );

  spm_spine #(
    .GROUP (3)
  ) u_spine3 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_scan_en  (test_scan_en),
    .port_select   (port_select),
    .port_write    (port_write),
    .port_word     (port_word),
    .port_wdata    (port_wdata),
    .service_valid (service_valid[3*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .service_port  (service_port[3*GROUP_PORT_BITS +: GROUP_PORT_BITS]),
    .req_valid     (req_valid[3]),
    .req_write     (req_write[3]),
    .req_bank      (req_bank[3]),
    .req_addr      (req_addr[3]),
    .req_wdata     (req_wdata[3]),
    .srv_valid     (srv_valid[3]),
    .srv_port      (srv_port[3])
  );

  spm_group u_group0 (
    .clk          (group_clk[0]),
    .rst_n        (core_rst_n),
    .req_valid    (req_valid[0]),
    .req_write    (req_write[0]),
    .req_bank     (req_bank[0]),
    .req_addr     (req_addr[0]),
    .req_wdata    (req_wdata[0]),
    .srv_valid    (srv_valid[0]),
    .srv_port     (srv_port[0]),
    .rsp_valid    (rsp_valid[0]),
    .rsp_data     (rsp_data[0]),
    .bist_enable  (bist_enable),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0]),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .scan_in      (group_scan_in[0]),
    .scan_out     (group_scan_out[0])
  );

  spm_group u_group1 (
    .clk          (group_clk[1]),
    .rst_n        (core_rst_n),
    .req_valid    (req_valid[1]),
    .req_write    (req_write[1]),
    .req_bank     (req_bank[1]),
    .req_addr     (req_addr[1]),
    .req_wdata    (req_wdata[1]),
    .srv_valid    (srv_valid[1]),
    .srv_port     (srv_port[1]),
    .rsp_valid    (rsp_valid[1]),
    .rsp_data     (rsp_data[1]),
    .bist_enable  (bist_enable),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1]),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .scan_in      (group_scan_in[1]),
    .scan_out     (group_scan_out[1])
  );

  spm_group u_group2 (
    .clk          (group_clk[2]),
    .rst_n        (core_rst_n),
    .req_valid    (req_valid[2]),
    .req_write    (req_write[2]),
    .req_bank     (req_bank[2]),
    .req_addr     (req_addr[2]),
    .req_wdata    (req_wdata[2]),
    .srv_valid    (srv_valid[2]),
    .srv_port     (srv_port[2]),
    .rsp_valid    (rsp_valid[2]),
    .rsp_data     (rsp_data[2]),
    .bist_enable  (bist_enable),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2]),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .scan_in      (group_scan_in[2]),
    .scan_out     (group_scan_out[2])
  );

  spm_group u_group3 (
    .clk          (group_clk[3]),
    .rst_n        (core_rst_n),
    .req_valid    (req_valid[3]),
    .req_write    (req_write[3]),
    .req_bank     (req_bank[3]),
    .req_addr     (req_addr[3]),
    .req_wdata    (req_wdata[3]),
    .srv_valid    (srv_valid[3]),
    .srv_port     (srv_port[3]),
    .rsp_valid    (rsp_valid[3]),
    .rsp_data     (rsp_data[3]),
    .bist_enable  (bist_enable),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[3]),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .scan_in      (group_scan_in[3]),
    .scan_out     (group_scan_out[3])
  );

  // ==========================================================================
  // Reorder buffer
  // ==========================================================================

  logic [GROUPS*PORTS-1:0]           merge_valid;
  logic [GROUPS*PORTS*DATA_BITS-1:0] merge_data;

  for (genvar g = 0; g < GROUPS; g++) begin : g_merge
    assign merge_valid[g*PORTS +: PORTS]                    = rsp_valid[g];
    assign merge_data[g*PORTS*DATA_BITS +: PORTS*DATA_BITS] = rsp_data[g];
  end

  spm_reorder u_reorder (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_scan_en (test_scan_en),
    .test_mode    (test_mode),
    .rsp_valid    (merge_valid),
    .rsp_data     (merge_data),
    .reply_valid  (reply_valid),
    .reply_tag    (reply_tag),
    .release_tag  (release_tag),
    .release_read (release_read),
    .stall        (stall),
    .stall_next   (stall_next),
    .rdata        (ls_rdata)
  );

  // ==========================================================================
  // Registers, counters and BIST
  // ==========================================================================

  logic             control_bist_run;
  logic             control_clear;
  logic             core_ready;
  logic             bist_busy;
  logic             bist_done;
  logic             bist_failed;
  logic             bist_result_load;
  logic [BANKS-1:0] bist_result_value;
  logic [BANKS-1:0] bist_fail_flags;
  logic             mailbox_request;
  logic [3:0]       mailbox_index;
  logic             mailbox_ack;
  logic [31:0]      mailbox_data;

  assign bist_fail_flags = {bist_fail[3], bist_fail[2], bist_fail[1], bist_fail[0]};

  spm_apb u_apb (
    .clk              (apb_clk),
    .rst_n            (apb_rst_n),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_addr         (apb_addr),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .control_bist_run (control_bist_run),
    .control_clear    (control_clear),
    .core_ready       (core_ready),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_failed),
    .stall            (stall),
    .mailbox_request  (mailbox_request),
    .mailbox_index    (mailbox_index),
    .mailbox_ack      (mailbox_ack),
    .mailbox_data     (mailbox_data)
  );

  spm_counters u_counters (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_scan_en      (test_scan_en),
    .stall             (stall),
    .bank_waiting      (bank_waiting),
    .control_clear     (control_clear),
    .bist_result_load  (bist_result_load),
    .bist_result_value (bist_result_value),
    .core_ready        (core_ready),
    .mailbox_request   (mailbox_request),
    .mailbox_index     (mailbox_index),
    .mailbox_ack       (mailbox_ack),
    .mailbox_data      (mailbox_data)
  );

  spm_bist_ctrl u_bist (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .control_bist_run (control_bist_run),
    .stall            (stall),
    .scheduler_empty  (scheduler_empty),
    .stall_request    (bist_stall),
    .bist_enable      (bist_enable),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_pattern     (bist_pattern),
    .bist_check       (bist_check),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail_flags),
    .status_busy      (bist_busy),
    .status_done      (bist_done),
    .status_fail      (bist_failed),
    .result_load      (bist_result_load),
    .result_value     (bist_result_value)
  );

  // ==========================================================================
  // Scan chains
  // ==========================================================================

  // Each chain runs from group 3 down to group 0 and then through the top's
  // own segment, which the flow inserts between the last lockup latch and
  // the output gate. Every hop goes from a later shift phase to an earlier one.
  logic [CHAINS-1:0] lockup_out [GROUPS];

  assign group_scan_in[3] = scan_in;
  assign group_scan_in[2] = lockup_out[3];
  assign group_scan_in[1] = lockup_out[2];
  assign group_scan_in[0] = lockup_out[1];

  for (genvar g = 0; g < GROUPS; g++) begin : g_lockup
    for (genvar k = 0; k < CHAINS; k++) begin : g_chain
      spm_lockup u_lockup (
        .clk      (group_clk[g]),
        .data_in  (group_scan_out[g][k]),
        .data_out (lockup_out[g][k])
      );
    end
  end

  assign scan_out = lockup_out[0] & {CHAINS{test_mode & test_scan_en}};

endmodule
