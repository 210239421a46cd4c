// AHB-Lite register slave

module henc_ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        core_up,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // NONSEQ and SEQ are answered alike, and only the mode bits are written
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        req,
  output logic [3:0]  req_index,
  output logic        req_write,
  output logic [2:0]  req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4845_4E43;
  localparam logic [7:0]  REVISION_MAJOR = 8'd1;
  localparam logic [7:0]  REVISION_MINOR = 8'd6;
  localparam logic [3:0]  REVISION_INDEX = 4'd3;
  localparam logic [3:0]  STATUS_INDEX = 4'd12;

  typedef enum logic [2:0] {
    IDLE,
    WDATA,
    WAIT,
    ERR1,
    ERR2
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        ack_sync;
  logic        ack_seen;
  logic        answered;
  logic        address_phase;
  logic        start;
  logic [3:0]  index;
  logic        mapped;
  logic        read_only;
  logic        local_register;
  logic        refused;
  logic        local_read;
  logic        core_read;
  logic        core_write;
  logic        write_data;
  logic        launch_write;
  logic        write_held;
  // The high outputs wait for a later patch
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  patch_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  patch_low;
  logic [7:0]  revision_patch;
  logic [31:0] revision_value;
  logic [31:0] status_value;

  // Synchronize the acknowledge toggle
  // The acknowledge stages have no reset and follow the core through a bus
  // reset, while a request launched before it is answered.
  henc_sync u_ack_sync (
    .clk   (hclk),
    .clear (1'b0),
    .d     (ack),
    .q     (ack_sync)
  );

  // A third stage holds the acknowledge back one cycle behind core_up, so
  // that an acknowledge cleared by a core reset is never taken as an answer
  // before the reset itself is seen.
  always_ff @(posedge hclk) begin
    ack_seen <= ack_sync;
  end

  assign answered = (ack_seen == req);

  // Decode the address phase
  // The reset level itself holds the decode off, through a gate of its own
  // that the reset tree feeds ahead of every flop that it clears. The
  // state's asynchronous clear to IDLE would otherwise take an address phase
  // that the master still holds as its reset falls.
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1] & ((state == IDLE) | (state == ERR2));

  henc_reset_gate u_start_gate (
    .rst_n  (rst_n),
    .enable (address_phase),
    .gated  (start)
  );
  assign index = ahb_haddr[5:2];

  always_comb begin
    mapped = 1'b0;
    if (ahb_haddr[11:6] == 6'd0) begin
      mapped = (index <= STATUS_INDEX);
    end
  end

  assign local_register = (index == 4'd0) | (index == REVISION_INDEX) | (index == STATUS_INDEX);
  assign read_only = local_register | (index >= 4'd4);
  assign refused = ~mapped | (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | (ahb_hwrite & read_only) | (~local_register & ~core_up);
  assign local_read = start & ~refused & local_register;
  assign core_read = start & ~refused & ~local_register & ~ahb_hwrite;
  assign core_write = start & ~refused & ~local_register & ahb_hwrite;

  // Step the transfer state
  always_comb begin
    state_next = state;
    case (state)
      IDLE,
      ERR2: begin
        state_next = IDLE;
        if (start & refused) begin
          state_next = ERR1;
        end else if (core_read) begin
          state_next = WAIT;
        end else if (core_write) begin
          state_next = WDATA;
        end
      end
      WDATA: begin
        state_next = core_up ? WAIT : ERR1;
      end
      WAIT: begin
        if (!core_up) begin
          state_next = ERR1;
        end else if (answered) begin
          state_next = IDLE;
        end
      end
      ERR1: begin
        state_next = ERR2;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Launch the request toggle
  // A read is launched from its address phase and a write once its data
  // phase has the write data. The toggle is cleared while the core is in
  // reset, since the core end is then cleared too. A bus reset leaves it,
  // so that the core never sees a toggle that was not launched, and its
  // level holds off a write's launch like the decode.
  assign write_data = (state == WDATA);

  henc_reset_gate u_launch_gate (
    .rst_n  (rst_n),
    .enable (write_data),
    .gated  (launch_write)
  );

  always_ff @(posedge hclk) begin
    if (!core_up) begin
      req <= 1'b0;
    end else if (core_read | launch_write) begin
      req <= ~req;
    end
  end

  // Note a write in the first cycle of its data phase
  always_ff @(posedge hclk) begin
    write_held <= core_write;
  end

  // Take the request fields from every address phase without an open request
  // They hold through a write's first data cycle and while a request is
  // open. The decode then reaches the request toggle alone, so a reset
  // falling at the edge that takes a core read cannot launch it with the
  // fields of an earlier transfer.
  always_ff @(posedge hclk) begin
    if (answered & ~write_held) begin
      req_index <= index;
      req_write <= ahb_hwrite;
    end
  end

  // Take the write data in every cycle without an open request
  // A bus reset can stop a write's launch at the edge that ends its first
  // data cycle. The data is taken at that edge whether or not the write goes
  // out, so the request toggle alone decides, and the write is launched
  // whole or not at all.
  always_ff @(posedge hclk) begin
    if (answered) begin
      req_wdata <= ahb_hwdata[2:0];
    end
  end

  // Take each patch bit from a tie cell of its own
  // A metal-only release sets the patch value by moving a bit's connection
  // between the two outputs of its tie cell, which the layout places beside
  // the bit's read data register. Patch 0 takes every low output.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_patch
    sky130_fd_sc_hd__conb_1 u_tie (
      .HI (patch_high[bit_index]),
      .LO (patch_low[bit_index])
    );
  end

  assign revision_patch = patch_low;
  assign revision_value = {8'h00, REVISION_MAJOR, REVISION_MINOR, revision_patch};

  // Report the core reset as the slave sees it
  assign status_value = {31'd0, ~core_up};

  // Register the read data
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (local_read) begin
      if (index == 4'd0) begin
        ahb_hrdata <= ID_VALUE;
      end else if (index == REVISION_INDEX) begin
        ahb_hrdata <= revision_value;
      end else begin
        ahb_hrdata <= status_value;
      end
    end else if ((state == WAIT) & core_up & answered & ~req_write) begin
      ahb_hrdata <= ack_rdata;
    end
  end

  // Drive the response
  assign ahb_hreadyout = (state == IDLE) | (state == ERR2);
  assign ahb_hresp = (state == ERR1) | (state == ERR2);

endmodule
