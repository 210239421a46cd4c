// Bus slave, registers and statistics

module henc_control (
  input  logic        hclk,
  input  logic        hresetn,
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

  input  logic        clk,
  // The core reset is also sampled as data in the bus clock
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        core_hold_n,

  input  logic        test_mode,
  input  logic        scan_en,

  output logic [2:0]  mode,

  input  logic [1:0]  ev_literals,
  input  logic        ev_word,
  input  logic        ev_block,
  input  logic        ev_choice,
  input  logic [1:0]  ev_method,
  input  logic        ev_page
);

  logic        bus_rst_n;
  logic        core_up;
  logic        req;
  logic [3:0]  req_index;
  logic        req_write;
  logic [2:0]  req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;

  // Synchronize the bus reset
  henc_reset_sync u_bus_reset (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (bus_rst_n)
  );

  // Carry the core reset into the bus clock
  // Synchronize both edges, not only the release, because the bus state
  // machine uses the level to answer a waiting transfer with ERROR. The
  // stages have no reset, so that they still follow the core through a bus
  // reset and the first transfer after it sees the true state.
  henc_sync u_core_state (
    .clk   (hclk),
    .clear (1'b0),
    .d     (core_rst_n),
    .q     (core_up)
  );

  // Bus side
  henc_ahb_slave u_slave (
    .hclk          (hclk),
    .rst_n         (bus_rst_n),
    .core_up       (core_up),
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
    .req           (req),
    .req_index     (req_index),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata)
  );

  // Core side
  henc_regs u_regs (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .hold_n      (core_hold_n),
    .scan_en     (scan_en),
    .req         (req),
    .req_index   (req_index),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .mode        (mode),
    .ev_literals (ev_literals),
    .ev_word     (ev_word),
    .ev_block    (ev_block),
    .ev_choice   (ev_choice),
    .ev_method   (ev_method),
    .ev_page     (ev_page)
  );

endmodule
