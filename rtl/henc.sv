// Further-HENC top

module henc #(
  parameter int PRESORT_WIDTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // literal input
  input  logic        lit_valid,
  input  logic [15:0] lit_data,
  input  logic        lit_half,
  input  logic        lit_end,
  input  logic        lit_end_next,
  input  logic        lit_page,
  output logic        lit_ready,

  // compressed output
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_last,
  input  logic        out_ready,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  logic        core_rst_n;
  logic        core_hold_n;

  // Sampling
  logic        smp_valid;
  logic [7:0]  smp_byte0;
  logic [7:0]  smp_byte1;
  logic        smp_half;
  logic        smp_first;
  logic        smp_page;
  logic        smp_last;
  logic [10:0] smp_count;
  logic        eng_ready;
  logic        eng_next_bank_free;

  // Buffer
  logic        wr_valid;
  logic [9:0]  wr_addr;
  logic [31:0] wr_data;
  logic [9:0]  blk_start;
  logic        rd_request;
  logic [9:0]  rd_addr;
  logic [31:0] rd_data;
  logic        word_freed;

  // Load and choice
  logic        load_start;
  logic        eng_idle;
  logic [2:0]  mode;
  logic        choice_valid;
  logic [1:0]  choice_method;
  logic        choice_half;
  logic        choice_table;
  logic [10:0] choice_count;
  logic        choice_page;
  logic        ct_we;
  logic        ct_sel;
  logic [7:0]  ct_addr;
  logic [31:0] ct_wdata;

  // Header
  logic        hdr_valid;
  logic [31:0] hdr_data;
  logic [5:0]  hdr_bits;
  logic        hdr_last;
  logic        hdr_ready;

  // Packer jobs
  logic        job_valid;
  logic [9:0]  job_start;
  logic [10:0] job_count;
  logic [1:0]  job_method;
  logic        job_half;
  logic        job_table;
  logic        job_take;
  logic        pack_done;
  logic        header_offered;

  // Statistics
  logic [1:0]  ev_literals;
  logic        ev_word;
  logic        ev_block;
  logic        ev_choice;
  logic [1:0]  ev_method;
  logic        ev_page;

  // Leave the chains to the layout
  assign scan_out = 9'h000;

  henc_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // Clear the core end of the register handshake in step with clk
  // The asynchronous core reset would clear its two toggles at different
  // instants, and the pulse on their compare could load the held read data
  // that the bus side may still take.
  henc_sync_reset u_core_hold (
    .clk       (clk),
    .pin_n     (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_hold_n)
  );

  henc_intake u_intake (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .lit_valid          (lit_valid),
    .lit_data           (lit_data),
    .lit_half           (lit_half),
    .lit_end            (lit_end),
    .lit_end_next       (lit_end_next),
    .lit_page           (lit_page),
    .lit_ready          (lit_ready),
    .eng_ready          (eng_ready),
    .eng_next_bank_free (eng_next_bank_free),
    .header_offered     (header_offered),
    .word_freed         (word_freed),
    .smp_valid          (smp_valid),
    .smp_byte0          (smp_byte0),
    .smp_byte1          (smp_byte1),
    .smp_half           (smp_half),
    .smp_first          (smp_first),
    .smp_page           (smp_page),
    .smp_last           (smp_last),
    .smp_count          (smp_count),
    .wr_valid           (wr_valid),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .blk_start          (blk_start),
    .ev_literals        (ev_literals)
  );

  henc_buffer u_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .rd_request    (rd_request),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .word_freed    (word_freed)
  );

  henc_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .smp_valid     (smp_valid),
    .smp_last      (smp_last),
    .blk_start     (blk_start),
    .eng_idle      (eng_idle),
    .load_start    (load_start),
    .choice_valid  (choice_valid),
    .choice_method (choice_method),
    .choice_half   (choice_half),
    .choice_table  (choice_table),
    .choice_count  (choice_count),
    .choice_page   (choice_page),
    .job_valid     (job_valid),
    .job_start     (job_start),
    .job_count     (job_count),
    .job_method    (job_method),
    .job_half      (job_half),
    .job_table     (job_table),
    .job_take      (job_take),
    .pack_done     (pack_done),
    .ev_choice     (ev_choice),
    .ev_method     (ev_method),
    .ev_page       (ev_page)
  );

  henc_engine #(
    .PRESORT_WIDTH (PRESORT_WIDTH)
  ) u_engine (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .smp_valid          (smp_valid),
    .smp_byte0          (smp_byte0),
    .smp_byte1          (smp_byte1),
    .smp_half           (smp_half),
    .smp_first          (smp_first),
    .smp_page           (smp_page),
    .smp_last           (smp_last),
    .smp_count          (smp_count),
    .eng_ready          (eng_ready),
    .eng_next_bank_free (eng_next_bank_free),
    .load_start         (load_start),
    .eng_idle           (eng_idle),
    .mode               (mode),
    .choice_valid       (choice_valid),
    .choice_method      (choice_method),
    .choice_half        (choice_half),
    .choice_table       (choice_table),
    .choice_count       (choice_count),
    .choice_page        (choice_page),
    .ct_we              (ct_we),
    .ct_sel             (ct_sel),
    .ct_addr            (ct_addr),
    .ct_wdata           (ct_wdata),
    .hdr_valid          (hdr_valid),
    .hdr_data           (hdr_data),
    .hdr_bits           (hdr_bits),
    .hdr_last           (hdr_last),
    .hdr_ready          (hdr_ready)
  );

  henc_packer u_packer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .job_valid      (job_valid),
    .job_start      (job_start),
    .job_count      (job_count),
    .job_method     (job_method),
    .job_half       (job_half),
    .job_table      (job_table),
    .job_take       (job_take),
    .pack_done      (pack_done),
    .rd_request     (rd_request),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .ct_we          (ct_we),
    .ct_sel         (ct_sel),
    .ct_addr        (ct_addr),
    .ct_wdata       (ct_wdata),
    .hdr_valid      (hdr_valid),
    .hdr_data       (hdr_data),
    .hdr_bits       (hdr_bits),
    .hdr_last       (hdr_last),
    .hdr_ready      (hdr_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_last       (out_last),
    .out_ready      (out_ready),
    .header_offered (header_offered),
    .ev_word        (ev_word),
    .ev_block       (ev_block)
  );

  henc_control u_control (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .core_hold_n   (core_hold_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .mode          (mode),
    .ev_literals   (ev_literals),
    .ev_word       (ev_word),
    .ev_block      (ev_block),
    .ev_choice     (ev_choice),
    .ev_method     (ev_method),
    .ev_page       (ev_page)
  );

endmodule
