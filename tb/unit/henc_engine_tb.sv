// Engine unit testbench

`timescale 1ns / 1ps

module henc_engine_tb #(
  parameter int PRESORT_WIDTH = 16
);

  localparam int MAX_BEATS  = 65536;
  localparam int MAX_BLOCKS = 512;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        smp_valid = 1'b0;
  logic [7:0]  smp_byte0 = 8'd0;
  logic [7:0]  smp_byte1 = 8'd0;
  logic        smp_half = 1'b0;
  logic        smp_first = 1'b0;
  logic        smp_page = 1'b0;
  logic        smp_last = 1'b0;
  logic [10:0] smp_count = 11'd0;
  logic        eng_ready;
  logic        eng_next_bank_free;
  logic        load_start = 1'b0;
  logic        eng_idle;
  logic [2:0]  mode = 3'd7;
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
  logic        hdr_valid;
  logic [31:0] hdr_data;
  logic [5:0]  hdr_bits;
  logic        hdr_last;
  logic        hdr_ready = 1'b0;

  always #5 clk = ~clk;

  henc_engine #(
    .PRESORT_WIDTH (PRESORT_WIDTH)
  ) u_engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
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

  // Stimulus: one beat a line, flags and the block mode above the data
  logic [35:0] beats [MAX_BEATS];
  int          beat_total;
  int          block_total;
  logic [2:0]  block_mode [MAX_BLOCKS];
  int          gap_percent;
  int          ready_percent;
  string       stimulus_path;
  string       result_path;
  int          result;

  initial begin
    int    file;
    int    status;
    logic [35:0] value;
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      stimulus_path = "engine_stimulus.hex";
    end
    if (!$value$plusargs("result=%s", result_path)) begin
      result_path = "engine_result.txt";
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    file = $fopen(stimulus_path, "r");
    if (file == 0) begin
      $fatal(1, "engine_tb: cannot open %s", stimulus_path);
    end
    beat_total  = 0;
    block_total = 0;
    while (!$feof(file)) begin
      status = $fscanf(file, "%h\n", value);
      if (status != 1) begin
        break;
      end
      beats[beat_total] = value;
      if (value[17]) begin
        block_mode[block_total] = value[35:33];
        block_total++;
      end
      beat_total++;
    end
    $fclose(file);
    result = $fopen(result_path, "w");
    $display("engine_tb: %0d beats in %0d blocks from %s", beat_total, block_total, stimulus_path);
  end

  // Cycle counter
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Core reset at the start, and once more mid-run on request
  int reset_at;

  initial begin
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    if (reset_at > 0) begin
      repeat (reset_at) @(posedge clk);
      #2;
      rst_n = 1'b0;
      $display("engine_tb: reset at cycle %0d", cycle);
      repeat (16) @(posedge clk);
      rst_n <= 1'b1;
    end
  end

  // Sampling like the intake
  int blocks_sampled;
  int beat_index;
  int pause;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_sampled <= 0;
      beat_index     <= 0;
      pause          <= 1;
      smp_valid      <= 1'b0;
    end else begin
      smp_valid <= 1'b0;
      if (pause > 0) begin
        pause <= pause - 1;
      end else if (eng_ready && (beat_index < beat_total)
                   && (!beats[beat_index][17] || eng_next_bank_free)
                   && (($urandom % 100) >= gap_percent)) begin
        smp_valid  <= 1'b1;
        smp_byte0  <= beats[beat_index][7:0];
        smp_byte1  <= beats[beat_index][15:8];
        smp_half   <= beats[beat_index][16];
        smp_first  <= beats[beat_index][17];
        smp_last   <= beats[beat_index][18];
        smp_page   <= beats[beat_index][19];
        smp_count  <= beats[beat_index][30:20];
        beat_index <= beat_index + 1;
        if (beats[beat_index][18]) begin
          blocks_sampled <= blocks_sampled + 1;
          pause          <= 3;
        end
      end
    end
  end

  // Loads like the sequencer: after the block two ahead has left
  int     blocks_loaded;
  int     headers_done;
  int     load_wait;
  longint load_cycle [MAX_BLOCKS];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_loaded <= 0;
      load_wait     <= 0;
      load_start    <= 1'b0;
    end else begin
      load_start <= 1'b0;
      if (load_wait > 0) begin
        load_wait <= load_wait - 1;
      end else if ((blocks_loaded < blocks_sampled) && eng_idle && (headers_done + 1 >= blocks_loaded)) begin
        mode                      <= block_mode[blocks_loaded];
        load_start                <= 1'b1;
        load_cycle[blocks_loaded] <= cycle;
        blocks_loaded             <= blocks_loaded + 1;
        load_wait                 <= 2;
      end
    end
  end

  // Report the engine phases on request
  bit trace_phases;
  logic [2:0] phase_seen = 3'd0;
  logic [2:0] tree_seen = 3'd0;

  initial begin
    trace_phases = $test$plusargs("phases");
  end

  always @(posedge clk) begin
    phase_seen <= u_engine.phase;
    tree_seen  <= u_engine.u_builder.u_tree.phase;
    if (trace_phases && (u_engine.phase != phase_seen)) begin
      $display("engine_tb: cycle %0d engine phase %0d", cycle, u_engine.phase);
    end
    if (trace_phases && (u_engine.u_builder.u_tree.phase != tree_seen)) begin
      $display("engine_tb: cycle %0d tree phase %0d", cycle, u_engine.u_builder.u_tree.phase);
    end
  end

  // Code table writes
  logic [31:0] code_table [2][256];

  always @(posedge clk) begin
    if (ct_we) begin
      code_table[ct_sel][ct_addr] <= ct_wdata;
    end
  end

  // Choices and the code table seen at each
  int choices;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choices <= 0;
    end else if (choice_valid) begin
      $fdisplay(result, "CHOICE %0d %0d %0d %0d %0d %0d %0d", choices, choice_method, choice_half,
                choice_table, choice_count, choice_page, cycle - load_cycle[choices]);
      for (int a = 0; a < 256; a++) begin
        $fdisplay(result, "CT %0d %0d %08x", choices, a,
                  (ct_we && (ct_sel == choice_table) && (ct_addr == 8'(a))) ? ct_wdata : code_table[choice_table][a]);
      end
      $display("engine_tb: block %0d method %0d after %0d cycles", choices, choice_method,
               cycle - load_cycle[choices]);
      choices <= choices + 1;
    end
  end

  // Header chunks
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      headers_done <= 0;
      hdr_ready    <= 1'b0;
      if (reset_at > 0) begin
        $fdisplay(result, "RESET");
      end
    end else begin
      hdr_ready <= (($urandom % 100) < ready_percent);
      if (hdr_valid && hdr_ready) begin
        $fdisplay(result, "HDR %0d %0d %08x %0d", headers_done, hdr_bits, hdr_data, hdr_last);
        if (hdr_last) begin
          headers_done <= headers_done + 1;
        end
      end
    end
  end

  // End after the last header of the last run, or give up
  initial begin
    repeat (30 + reset_at) @(posedge clk);
    while ((block_total == 0) || (headers_done < block_total)) begin
      @(posedge clk);
      if (cycle > 64'd4000 * (block_total + 4) + 2000) begin
        $display("engine_tb: FAIL timeout with %0d of %0d headers", headers_done, block_total);
        $fclose(result);
        $finish;
      end
    end
    repeat (200) @(posedge clk);
    $display("engine_tb: done, %0d blocks in %0d cycles", block_total, cycle);
    $fclose(result);
    $finish;
  end

endmodule
