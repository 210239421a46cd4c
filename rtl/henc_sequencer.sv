// Block sequencer

module henc_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // block ends from the intake
  input  logic        smp_valid,
  input  logic        smp_last,
  input  logic [9:0]  blk_start,

  // engine
  input  logic        eng_idle,
  output logic        load_start,
  input  logic        choice_valid,
  input  logic [1:0]  choice_method,
  input  logic        choice_half,
  input  logic        choice_table,
  input  logic [10:0] choice_count,
  input  logic        choice_page,

  // packer
  output logic        job_valid,
  output logic [9:0]  job_start,
  output logic [10:0] job_count,
  output logic [1:0]  job_method,
  output logic        job_half,
  output logic        job_table,
  input  logic        job_take,
  input  logic        pack_done,

  // statistics
  output logic        ev_choice,
  output logic [1:0]  ev_method,
  output logic        ev_page
);

  // Blocks held in the buffer and not yet chosen
  logic [9:0]  held_start [4];
  logic [1:0]  held_write;
  logic [1:0]  held_read;

  // Loads and finished blocks
  logic [2:0]  loads_waiting;
  logic [1:0]  loads_open;
  logic [1:0]  load_hold;
  logic        load_go;
  logic        block_ended;

  // Chosen blocks waiting for the packer
  logic [9:0]  job_start_q  [2];
  logic [10:0] job_count_q  [2];
  logic [1:0]  job_method_q [2];
  logic        job_half_q   [2];
  logic        job_table_q  [2];
  logic        job_write;
  logic        job_read;
  logic [1:0]  job_level;

  assign block_ended = smp_valid & smp_last;

  // Queue each ended block
  always_ff @(posedge clk) begin
    if (block_ended) begin
      held_start[held_write] <= blk_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_write <= 2'd0;
      held_read  <= 2'd0;
    end else begin
      if (block_ended) begin
        held_write <= held_write + 2'd1;
      end
      if (choice_valid) begin
        held_read <= held_read + 2'd1;
      end
    end
  end

  // Start a load once the code table of the block two ahead is free
  assign load_go = (loads_waiting != 3'd0) & eng_idle & (loads_open <= 2'd1) & (load_hold == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loads_waiting <= 3'd0;
      loads_open    <= 2'd0;
      load_hold     <= 2'd0;
      load_start    <= 1'b0;
    end else begin
      load_start <= load_go;
      case ({block_ended, load_go})
        2'b10:   loads_waiting <= loads_waiting + 3'd1;
        2'b01:   loads_waiting <= loads_waiting - 3'd1;
        default: loads_waiting <= loads_waiting;
      endcase
      case ({load_go, pack_done})
        2'b10:   loads_open <= loads_open + 2'd1;
        2'b01:   loads_open <= loads_open - 2'd1;
        default: loads_open <= loads_open;
      endcase
      // Wait for the engine to drop its idle flag
      if (load_go) begin
        load_hold <= 2'd3;
      end else if (load_hold != 2'd0) begin
        load_hold <= load_hold - 2'd1;
      end
    end
  end

  // Pair each choice with its buffer position
  assign job_valid  = job_level != 2'd0;
  assign job_start  = job_start_q[job_read];
  assign job_count  = job_count_q[job_read];
  assign job_method = job_method_q[job_read];
  assign job_half   = job_half_q[job_read];
  assign job_table  = job_table_q[job_read];

  always_ff @(posedge clk) begin
    if (choice_valid) begin
      job_start_q[job_write]  <= held_start[held_read];
      job_count_q[job_write]  <= choice_count;
      job_method_q[job_write] <= choice_method;
      job_half_q[job_write]   <= choice_half;
      job_table_q[job_write]  <= choice_table;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_write <= 1'b0;
      job_read  <= 1'b0;
      job_level <= 2'd0;
    end else begin
      if (choice_valid) begin
        job_write <= ~job_write;
      end
      if (job_take) begin
        job_read <= ~job_read;
      end
      case ({choice_valid, job_take})
        2'b10:   job_level <= job_level + 2'd1;
        2'b01:   job_level <= job_level - 2'd1;
        default: job_level <= job_level;
      endcase
    end
  end

  // Report each choice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_choice <= 1'b0;
      ev_method <= 2'd0;
      ev_page   <= 1'b0;
    end else begin
      ev_choice <= choice_valid;
      ev_method <= choice_method;
      ev_page   <= choice_page;
    end
  end

endmodule
