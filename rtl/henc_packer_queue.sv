// Packer output queue

module henc_packer_queue #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // payload words from the accumulator
  input  logic        push_valid,
  input  logic [31:0] push_data,
  input  logic        push_aligned,
  input  logic        push_last,
  input  logic [5:0]  push_bits,

  // oldest word, passed straight through when the queue is empty
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        head_aligned,
  output logic        head_last,
  output logic [5:0]  head_bits,
  input  logic        pop,

  output logic [$clog2(DEPTH):0] level
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS   = 40;

  logic [ENTRY_BITS-1:0]   entry [DEPTH];
  logic [DEPTH-1:0]        entry_clock;
  logic [DEPTH-1:0]        entry_write;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [ENTRY_BITS-1:0]   push_entry;
  logic [ENTRY_BITS-1:0]   stored_entry;
  logic [ENTRY_BITS-1:0]   head_entry;
  logic                    empty;
  logic                    write;
  logic                    read;

  assign empty      = level == '0;
  assign write      = push_valid & ~(empty & pop);
  assign read       = pop & ~empty;
  assign push_entry = {push_bits, push_last, push_aligned, push_data};

  // Store each word in its own clock-gated entry
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      entry_write[index] = write & (write_pointer == POINTER_BITS'(index));
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    henc_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write[index]),
      .scan_en (scan_en),
      .gclk    (entry_clock[index])
    );

    logic [ENTRY_BITS-1:0] value;

    always_ff @(posedge entry_clock[index]) begin
      value <= push_entry;
    end

    assign entry[index] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      level <= level + (POINTER_BITS + 1)'(write) - (POINTER_BITS + 1)'(read);
    end
  end

  // Present the oldest word
  assign stored_entry = entry[read_pointer];
  assign head_entry   = empty ? push_entry : stored_entry;
  assign head_valid   = ~empty | push_valid;
  assign head_data    = head_entry[31:0];
  assign head_aligned = head_entry[32];
  assign head_last    = head_entry[33];
  assign head_bits    = head_entry[39:34];

endmodule
