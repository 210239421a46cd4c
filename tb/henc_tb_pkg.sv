// Encoder testbench reference

`timescale 1ns/1ps

package henc_tb_pkg;

  localparam int MaxLiterals = 2048;
  localparam int MaxWords = 1024;

  localparam int MethodStored = 0;
  localparam int MethodCached = 1;
  localparam int MethodPatch = 2;
  localparam int MethodFull = 3;

  typedef bit [3:0] table_t [256];
  typedef bit [31:0] words_t [MaxWords];
  typedef byte unsigned literals_t [MaxLiterals];

  function automatic string method_name(input int method);
    case (method)
      MethodStored: return "stored";
      MethodCached: return "cached";
      MethodPatch: return "patch";
      default: return "full";
    endcase
  endfunction

  // Build a length-limited table from build weights
  function automatic void build_table(input int unsigned weight [256], output table_t length);
    longint unsigned key [$];
    int unsigned node_weight [512];
    int parent [512];
    int node_depth [512];
    int leaf_symbol [256];
    int depth [64];
    int leaves;
    int leaf_head;
    int inner_head;
    int inner_tail;
    int picked [2];
    int rank;
    int j;

    for (int s = 0; s < 256; s++) begin
      length[s] = 0;
      if (weight[s] > 0) begin
        key.push_back((longint'(weight[s]) << 8) | longint'(s));
      end
    end
    key.sort();
    leaves = key.size();
    if (leaves == 0) begin
      return;
    end

    // rank the leaves by weight, then symbol
    for (int r = 0; r < leaves; r++) begin
      leaf_symbol[r] = int'(key[r] & 255);
      node_weight[r] = int'(key[r] >> 8);
    end
    if (leaves == 1) begin
      length[leaf_symbol[0]] = 1;
      return;
    end

    // merge from the leaf queue and the internal queue
    leaf_head = 0;
    inner_head = leaves;
    inner_tail = leaves;
    for (int step = 0; step < leaves - 1; step++) begin
      for (int k = 0; k < 2; k++) begin
        if (inner_head == inner_tail
            || (leaf_head < leaves && node_weight[leaf_head] <= node_weight[inner_head])) begin
          picked[k] = leaf_head;
          leaf_head++;
        end else begin
          picked[k] = inner_head;
          inner_head++;
        end
      end
      node_weight[inner_tail] = node_weight[picked[0]] + node_weight[picked[1]];
      parent[picked[0]] = inner_tail;
      parent[picked[1]] = inner_tail;
      inner_tail++;
    end

    // count leaves by depth
    for (int d = 0; d < 64; d++) begin
      depth[d] = 0;
    end
    node_depth[inner_tail - 1] = 0;
    for (int n = inner_tail - 2; n >= 0; n--) begin
      node_depth[n] = node_depth[parent[n]] + 1;
    end
    for (int n = 0; n < leaves; n++) begin
      if (node_depth[n] > 14) begin
        $display("ERROR reference: leaf depth %0d over 14", node_depth[n]);
      end
      if (node_depth[n] < 64) begin
        depth[node_depth[n]]++;
      end
    end

    // limit depths to 11
    for (int i = 14; i >= 12; i--) begin
      while (depth[i] > 0) begin
        j = i - 2;
        while (depth[j] == 0) begin
          j--;
        end
        depth[i] = depth[i] - 2;
        depth[i - 1] = depth[i - 1] + 1;
        depth[j + 1] = depth[j + 1] + 2;
        depth[j] = depth[j] - 1;
      end
    end

    // give lengths by rank
    rank = 0;
    for (int l = 11; l >= 1; l--) begin
      for (int c = 0; c < depth[l]; c++) begin
        length[leaf_symbol[rank]] = 4'(l);
        rank++;
      end
    end
    if (rank != leaves) begin
      $display("ERROR reference: %0d of %0d leaves given lengths", rank, leaves);
    end
  endfunction

  // Assign canonical codes
  function automatic void canonical_codes(input table_t length, output int unsigned code [256]);
    int unsigned count [12];
    int unsigned next [12];

    for (int l = 0; l < 12; l++) begin
      count[l] = 0;
    end
    for (int s = 0; s < 256; s++) begin
      count[length[s]]++;
    end
    next[1] = 0;
    for (int l = 2; l < 12; l++) begin
      next[l] = (next[l - 1] + count[l - 1]) * 2;
    end
    for (int s = 0; s < 256; s++) begin
      code[s] = 0;
      if (length[s] != 0) begin
        code[s] = next[length[s]];
        next[length[s]]++;
      end
    end
  endfunction

  // Bit string of one coded block
  class henc_tb_bits;
    bit [31:0] word [MaxWords];
    int size;
    int position;
    bit overflow;

    function new();
      clear();
    endfunction

    function void clear();
      for (int w = 0; w < MaxWords; w++) begin
        word[w] = 0;
      end
      size = 0;
      position = 0;
      overflow = 0;
    endfunction

    function void put(input int unsigned value, input int width);
      for (int k = 0; k < width; k++) begin
        if (size < MaxWords * 32) begin
          word[size / 32][size % 32] = value[k];
        end
        size++;
      end
    endfunction

    // Send a code with its most significant bit first
    function void put_code(input int unsigned code, input int width);
      for (int k = width - 1; k >= 0; k--) begin
        put((code >> k) & 1, 1);
      end
    endfunction

    function int unsigned get(input int width);
      int unsigned value;
      value = 0;
      for (int k = 0; k < width; k++) begin
        if (position >= MaxWords * 32) begin
          overflow = 1;
        end else begin
          value[k] = word[position / 32][position % 32];
        end
        position++;
      end
      return value;
    endfunction

    function int words();
      return (size + 31) / 32;
    endfunction
  endclass

  // Cache mirror and method choice
  class henc_tb_cache;
    bit valid [8];
    table_t length [8];
    longint unsigned used [8];
    longint unsigned clock;

    function new();
      clear();
    endfunction

    function void clear();
      for (int k = 0; k < 8; k++) begin
        valid[k] = 0;
        used[k] = 0;
        for (int s = 0; s < 256; s++) begin
          length[k][s] = 0;
        end
      end
      clock = 0;
    endfunction

    function void touch(input int entry);
      clock++;
      used[entry] = clock;
    endfunction

    function int victim();
      int entry;
      for (int k = 0; k < 8; k++) begin
        if (!valid[k]) begin
          return k;
        end
      end
      entry = 0;
      for (int k = 1; k < 8; k++) begin
        if (used[k] < used[entry]) begin
          entry = k;
        end
      end
      return entry;
    endfunction

    function int insert(input table_t table_lengths);
      int entry;
      entry = victim();
      valid[entry] = 1;
      length[entry] = table_lengths;
      touch(entry);
      return entry;
    endfunction

    function void update(input int method, input int entry, input table_t new_table);
      int written;
      case (method)
        MethodCached: touch(entry);
        MethodPatch, MethodFull: written = insert(new_table);
        default: ;
      endcase
    endfunction

    function int changes(input int entry, input table_t new_table);
      int count;
      count = 0;
      for (int s = 0; s < 256; s++) begin
        if (length[entry][s] != new_table[s]) begin
          count++;
        end
      end
      return count;
    endfunction

    // Cost the block four ways and pick under a mode
    function void choose(input int unsigned samples [256], input bit seen [256], input int literals,
                         input bit [2:0] mode, input table_t new_table,
                         output int method, output int entry, output longint cost);
      longint unsigned cached_cost;
      longint unsigned patch_cost;
      longint unsigned full_cost;
      longint unsigned stored_cost;
      longint unsigned new_bits;
      longint unsigned sum;
      longint unsigned cost_weight [256];
      int cached_entry;
      int base;
      int base_changes;
      int count;
      bit eligible;

      for (int s = 0; s < 256; s++) begin
        cost_weight[s] = samples[s] != 0 ? 2 * samples[s] : longint'(seen[s]);
      end
      new_bits = 0;
      for (int s = 0; s < 256; s++) begin
        new_bits += cost_weight[s] * new_table[s];
      end

      // cached entries
      cached_entry = -1;
      cached_cost = 0;
      for (int k = 0; k < 8; k++) begin
        eligible = valid[k];
        sum = 17;
        for (int s = 0; s < 256; s++) begin
          if (seen[s] && length[k][s] == 0) begin
            eligible = 0;
          end
          sum += cost_weight[s] * length[k][s];
        end
        if (eligible && (cached_entry < 0 || sum < cached_cost)) begin
          cached_entry = k;
          cached_cost = sum;
        end
      end

      // patch base
      base = -1;
      base_changes = 0;
      for (int k = 0; k < 8; k++) begin
        if (valid[k]) begin
          count = changes(k, new_table);
          if (base < 0 || count < base_changes) begin
            base = k;
            base_changes = count;
          end
        end
      end
      patch_cost = 17 + 256 + 4 * base_changes + new_bits;
      full_cost = 14 + 1024 + new_bits;
      stored_cost = 14 + 8 * literals;

      // pick in the order cached, patch, full, stored
      method = MethodStored;
      entry = 0;
      cost = stored_cost;
      if (mode[2] && full_cost <= cost) begin
        method = MethodFull;
        cost = full_cost;
      end
      if (mode[1] && base >= 0 && patch_cost <= cost) begin
        method = MethodPatch;
        entry = base;
        cost = patch_cost;
      end
      if (mode[0] && cached_entry >= 0 && cached_cost <= cost) begin
        method = MethodCached;
        entry = cached_entry;
        cost = cached_cost;
      end
    endfunction
  endclass

  // Encode one block under a given method
  function automatic void encode_block(input henc_tb_cache cache, input literals_t literal,
                                       input int literals, input bit page, input int method,
                                       input int entry, input table_t new_table,
                                       input henc_tb_bits bits);
    table_t coding;
    int unsigned code [256];

    bits.clear();
    bits.put(method, 2);
    bits.put(page, 1);
    bits.put(literals - 1, 11);
    case (method)
      MethodCached: begin
        bits.put(entry, 3);
        coding = cache.length[entry];
      end
      MethodPatch: begin
        bits.put(entry, 3);
        for (int s = 0; s < 256; s++) begin
          bits.put(cache.length[entry][s] != new_table[s], 1);
        end
        for (int s = 0; s < 256; s++) begin
          if (cache.length[entry][s] != new_table[s]) begin
            bits.put(new_table[s], 4);
          end
        end
        coding = new_table;
      end
      MethodFull: begin
        for (int s = 0; s < 256; s++) begin
          bits.put(new_table[s], 4);
        end
        coding = new_table;
      end
      default: ;
    endcase

    // payload
    canonical_codes(coding, code);
    for (int i = 0; i < literals; i++) begin
      if (method == MethodStored) begin
        bits.put(literal[i], 8);
      end else begin
        bits.put_code(code[literal[i]], coding[literal[i]]);
      end
    end
  endfunction

  // Decode one block against the cache mirror
  function automatic string decode_block(input henc_tb_cache cache, input henc_tb_bits bits,
                                         output int method, output bit page, output int literals,
                                         output int entry, output table_t coding,
                                         output literals_t literal);
    int unsigned count [12];
    int unsigned first_code [12];
    int unsigned first_index [12];
    int symbol_order [256];
    int unsigned kraft;
    int order;
    int unsigned code;
    int length;
    int found;
    int unsigned value;

    bits.position = 0;
    bits.overflow = 0;
    method = int'(bits.get(2));
    page = bits.get(1);
    literals = int'(bits.get(11)) + 1;
    entry = 0;
    for (int s = 0; s < 256; s++) begin
      coding[s] = 0;
    end
    for (int i = 0; i < MaxLiterals; i++) begin
      literal[i] = 0;
    end

    // table from the header
    case (method)
      MethodCached: begin
        entry = int'(bits.get(3));
        if (!cache.valid[entry]) begin
          return $sformatf("cached block names invalid entry %0d", entry);
        end
        coding = cache.length[entry];
      end
      MethodPatch: begin
        bit changed [256];
        entry = int'(bits.get(3));
        if (!cache.valid[entry]) begin
          return $sformatf("patch block names invalid base entry %0d", entry);
        end
        coding = cache.length[entry];
        for (int s = 0; s < 256; s++) begin
          changed[s] = bits.get(1);
        end
        for (int s = 0; s < 256; s++) begin
          if (changed[s]) begin
            value = bits.get(4);
            if (4'(value) == coding[s]) begin
              return $sformatf("patch marks symbol %0d changed with its old length %0d", s, value);
            end
            coding[s] = 4'(value);
          end
        end
      end
      MethodFull: begin
        for (int s = 0; s < 256; s++) begin
          coding[s] = 4'(bits.get(4));
        end
      end
      default: ;
    endcase

    // canonical decoding tables
    if (method != MethodStored) begin
      kraft = 0;
      for (int l = 0; l < 12; l++) begin
        count[l] = 0;
      end
      for (int s = 0; s < 256; s++) begin
        if (coding[s] > 11) begin
          return $sformatf("symbol %0d has length %0d", s, coding[s]);
        end
        count[coding[s]]++;
        if (coding[s] != 0) begin
          kraft += 2048 >> coding[s];
        end
      end
      if (kraft > 2048 || kraft == 0) begin
        return $sformatf("code lengths break the prefix rule (Kraft sum %0d/2048)", kraft);
      end
      order = 0;
      first_code[1] = 0;
      for (int l = 1; l < 12; l++) begin
        if (l > 1) begin
          first_code[l] = (first_code[l - 1] + count[l - 1]) * 2;
        end
        first_index[l] = order;
        for (int s = 0; s < 256; s++) begin
          if (coding[s] == l) begin
            symbol_order[order] = s;
            order++;
          end
        end
      end
    end

    // literals
    for (int i = 0; i < literals; i++) begin
      if (method == MethodStored) begin
        literal[i] = 8'(bits.get(8));
      end else begin
        code = 0;
        found = -1;
        for (length = 1; length < 12 && found < 0; length++) begin
          code = (code << 1) | bits.get(1);
          if (count[length] != 0 && code >= first_code[length]
              && code - first_code[length] < count[length]) begin
            found = symbol_order[first_index[length] + code - first_code[length]];
          end
        end
        if (found < 0) begin
          return $sformatf("literal %0d has no code", i);
        end
        literal[i] = 8'(found);
      end
      if (bits.overflow) begin
        return $sformatf("block ends inside literal %0d of %0d", i, literals);
      end
    end

    // word count and fill
    if (bits.overflow) begin
      return "block ends inside its header";
    end
    if ((bits.position + 31) / 32 != bits.size / 32) begin
      return $sformatf("block has %0d words, its %0d bits need %0d", bits.size / 32, bits.position,
                       (bits.position + 31) / 32);
    end
    for (int p = bits.position; p < bits.size; p++) begin
      if (bits.word[p / 32][p % 32]) begin
        return $sformatf("fill bit %0d is one", p);
      end
    end
    return "";
  endfunction

endpackage
