// Block scorer

module henc_scorer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load_start,
  input  logic        load_valid,
  input  logic [11:0] load_weight0,
  input  logic [11:0] load_weight1,
  input  logic        load_seen0,
  input  logic        load_seen1,
  input  logic [31:0] load_lengths0,
  input  logic [31:0] load_lengths1,
  input  logic        load_done,
  input  logic [7:0]  cache_valid,
  output logic        best_ready,
  output logic        best_valid,
  output logic [2:0]  best_entry,

  input  logic        final_valid,
  input  logic [11:0] final_weight0,
  input  logic [11:0] final_weight1,
  input  logic [3:0]  final_length0,
  input  logic [3:0]  final_length1,
  input  logic [31:0] final_cached0,
  input  logic [31:0] final_cached1,
  output logic [7:0]  change0,
  output logic [7:0]  change1,
  input  logic        final_done,

  input  logic [2:0]  mode,
  input  logic [10:0] literal_count,
  output logic        choice_ready,
  output logic [1:0]  choice_method,
  output logic [2:0]  choice_entry
);

  localparam logic [1:0] STORED = 2'd0;
  localparam logic [1:0] CACHED = 2'd1;
  localparam logic [1:0] PATCH  = 2'd2;
  localparam logic [1:0] FULL   = 2'd3;

  // Cached costs and eligibility in the load pass, from registered inputs
  logic        input_valid;
  logic [11:0] weight0;
  logic [11:0] weight1;
  logic        seen0;
  logic        seen1;
  logic [31:0] lengths0;
  logic [31:0] lengths1;
  logic [15:0] product0  [8];
  logic [15:0] product1  [8];
  logic        product_valid;
  logic [15:0] cost      [8];
  logic [7:0]  ineligible;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid   <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      input_valid   <= load_valid;
      product_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    weight0  <= load_weight0;
    weight1  <= load_weight1;
    seen0    <= load_seen0;
    seen1    <= load_seen1;
    lengths0 <= load_lengths0;
    lengths1 <= load_lengths1;
    for (int k = 0; k < 8; k++) begin
      product0[k] <= 16'(weight0) * 16'(lengths0[4*k +: 4]);
      product1[k] <= 16'(weight1) * 16'(lengths1[4*k +: 4]);
    end
    if (load_start) begin
      ineligible <= 8'd0;
      for (int k = 0; k < 8; k++) begin
        cost[k] <= 16'd0;
      end
    end else begin
      if (input_valid) begin
        for (int k = 0; k < 8; k++) begin
          if ((seen0 && (lengths0[4*k +: 4] == 4'd0)) || (seen1 && (lengths1[4*k +: 4] == 4'd0))) begin
            ineligible[k] <= 1'b1;
          end
        end
      end
      if (product_valid) begin
        for (int k = 0; k < 8; k++) begin
          cost[k] <= cost[k] + product0[k] + product1[k];
        end
      end
    end
  end

  // New-table cost and change counts in the final pass
  logic [15:0] final_product0;
  logic [15:0] final_product1;
  logic        final_product_valid;
  logic [15:0] table_sum;
  logic [8:0]  changes [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      change0[k] = (final_cached0[4*k +: 4] != final_length0);
      change1[k] = (final_cached1[4*k +: 4] != final_length1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_product_valid <= 1'b0;
    end else begin
      final_product_valid <= final_valid;
    end
  end

  always_ff @(posedge clk) begin
    final_product0 <= 16'(final_weight0) * 16'(final_length0);
    final_product1 <= 16'(final_weight1) * 16'(final_length1);
    if (load_start) begin
      table_sum <= 16'd0;
      for (int k = 0; k < 8; k++) begin
        changes[k] <= 9'd0;
      end
    end else begin
      if (final_product_valid) begin
        table_sum <= table_sum + final_product0 + final_product1;
      end
      if (final_valid) begin
        for (int k = 0; k < 8; k++) begin
          changes[k] <= changes[k] + 9'(change0[k]) + 9'(change1[k]);
        end
      end
    end
  end

  // Search the entries one a cycle
  typedef enum logic [2:0] {
    IDLE,
    BEST,
    BASE,
    COSTS,
    PICK
  } step_t;

  step_t      step;
  logic [2:0] index;
  logic       base_valid;
  logic [2:0] base_entry;
  logic [16:0] stored_cost;
  logic [16:0] full_cost;
  logic [16:0] patch_cost;
  logic [16:0] cached_cost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step         <= IDLE;
      best_ready   <= 1'b0;
      choice_ready <= 1'b0;
    end else begin
      choice_ready <= 1'b0;
      case (step)
        IDLE: begin
          if (load_done) begin
            step       <= BEST;
            best_ready <= 1'b0;
          end else if (final_done) begin
            step <= BASE;
          end
        end
        BEST: begin
          if (index == 3'd7) begin
            step       <= IDLE;
            best_ready <= 1'b1;
          end
        end
        BASE: begin
          if (index == 3'd7) begin
            step <= COSTS;
          end
        end
        COSTS: begin
          step <= PICK;
        end
        default: begin
          step         <= IDLE;
          choice_ready <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (step)
      IDLE: begin
        index <= 3'd0;
        if (load_done) begin
          best_valid <= 1'b0;
          best_entry <= 3'd0;
        end
        base_valid <= 1'b0;
        base_entry <= 3'd0;
      end
      BEST: begin
        index <= index + 3'd1;
        if (cache_valid[index] && !ineligible[index]
            && (!best_valid || (cost[index] < cost[best_entry]))) begin
          best_valid <= 1'b1;
          best_entry <= index;
        end
      end
      BASE: begin
        index <= index + 3'd1;
        if (cache_valid[index] && (!base_valid || (changes[index] < changes[base_entry]))) begin
          base_valid <= 1'b1;
          base_entry <= index;
        end
      end
      COSTS: begin
        stored_cost <= 17'd14 + {3'd0, literal_count, 3'd0} + 17'd8;
        full_cost   <= 17'd1038 + 17'(table_sum);
        patch_cost  <= 17'd273 + {6'd0, changes[base_entry], 2'd0} + 17'(table_sum);
        cached_cost <= 17'd17 + 17'(cost[best_entry]);
      end
      default: begin
        choice_method <= STORED;
        choice_entry  <= 3'd0;
        if (mode[2] && (full_cost <= stored_cost)) begin
          choice_method <= FULL;
        end
        if (mode[1] && base_valid && (patch_cost <= stored_cost)
            && (!mode[2] || (patch_cost <= full_cost))) begin
          choice_method <= PATCH;
          choice_entry  <= base_entry;
        end
        if (mode[0] && best_valid && (cached_cost <= stored_cost)
            && (!mode[2] || (cached_cost <= full_cost))
            && (!mode[1] || !base_valid || (cached_cost <= patch_cost))) begin
          choice_method <= CACHED;
          choice_entry  <= best_entry;
        end
      end
    endcase
  end

endmodule
