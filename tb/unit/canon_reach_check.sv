// Canonical code reach check

module canon_reach_check (
  input logic        clk,
  input logic        rst_n,
  input logic        init,
  input logic        init_busy,
  input logic [3:0]  init_index,
  input logic [8:0]  length_count [1:11],
  input logic        step,
  input logic [3:0]  length0,
  input logic [3:0]  length1,
  input logic [10:0] code [1:11]
);

  logic [11:0] shadow [1:11];
  logic        reset_seen = 1'b0;
  logic [11:1] started = '0;
  int          uses = 0;
  int          next_report = 1;

  // Build every entry at the full width of the adder, reading each count as
  // the walk reaches it
  always @(posedge clk) begin
    if (init) begin
      shadow[1] <= 12'd0;
    end else if (init_busy) begin
      for (int l = 2; l <= 11; l++) begin
        if (init_index == 4'(l)) begin
          shadow[l] <= (shadow[l - 1] + 12'(length_count[l - 1])) << 1;
        end
      end
    end else if (step) begin
      for (int l = 1; l <= 11; l++) begin
        shadow[l] <= shadow[l]
                   + 12'((length0 == 4'(l)) ? 1 : 0)
                   + 12'((length1 == 4'(l)) ? 1 : 0);
      end
    end
  end

  // Mark the entries that the current walk has written, once the unit has
  // left a reset, since a random start may begin mid-walk
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      started    <= '0;
    end else if (!reset_seen) begin
      started <= '0;
    end else if (init) begin
      started <= 11'd1;
    end else if (init_busy) begin
      for (int l = 2; l <= 11; l++) begin
        if (init_index == 4'(l)) begin
          started[l] <= 1'b1;
        end
      end
    end
  end

  // Hold the counts from init through the walk, since the unit reads them
  // in the init cycle alone
  logic [8:0] held_count [1:10];

  always @(posedge clk) begin
    if (init) begin
      for (int l = 1; l <= 10; l++) begin
        held_count[l] <= length_count[l];
      end
    end else if (rst_n && init_busy && started[1]) begin
      for (int l = 1; l <= 10; l++) begin
        assert (length_count[l] == held_count[l])
          else $error("CANON REACH ERROR at %0t: count of length %0d moved from %0d to %0d in the walk",
                      $time, l, held_count[l], length_count[l]);
      end
    end
  end

  // Check every code taken: it fits its length, and the unit holds its entry
  function automatic void check_use(input int length, input logic [11:0] wanted, input logic [11:0] entry,
                                    input logic [10:0] kept, input string symbol);
    uses++;
    assert (wanted < (12'd1 << length))
      else $error("CANON REACH ERROR at %0t: %s code %0d of length %0d needs bits above its length",
                  $time, symbol, wanted, length);
    assert (12'(kept) == entry)
      else $error("CANON REACH ERROR at %0t: entry %0d holds %0d, %0d at full width",
                  $time, length, kept, entry);
  endfunction

  always @(posedge clk) begin
    if (rst_n && !init && !init_busy && step) begin
      for (int l = 1; l <= 11; l++) begin
        if (started[l] && length0 == 4'(l)) begin
          check_use(l, shadow[l], shadow[l], code[l], "first");
        end
        if (started[l] && length1 == 4'(l)) begin
          check_use(l, shadow[l] + 12'((length0 == 4'(l)) ? 1 : 0), shadow[l], code[l], "second");
        end
      end
    end
  end

  // Report progress at each power of ten, since the run must end on the
  // testbench's own verdict line
  always @(posedge clk) begin
    if (uses >= next_report) begin
      next_report <= next_report * 10;
      $display("canon reach: %0d codes checked", next_report);
    end
  end

endmodule

// Entries of the canonical code unit, checked at each code taken
bind henc_canon canon_reach_check u_reach_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .init         (init),
  .init_busy    (init_busy),
  .init_index   (init_index),
  .length_count (length_count),
  .step         (step),
  .length0      (length0),
  .length1      (length1),
  .code         (code)
);
