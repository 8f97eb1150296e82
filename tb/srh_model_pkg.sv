// Portlaw-SRH reference model
package srh_model_pkg;

  localparam int PIPES = 8;
  localparam int STAGES = 2;
  localparam int LABELS = 12;
  localparam int NESTED_LABELS = 6;
  localparam int LATENCY = 16;
  localparam bit [31:0] ID_VALUE = {24'h535248, 8'(STAGES)};

  // Result status codes
  localparam bit [1:0] ST_PUSH = 2'd0;
  localparam bit [1:0] ST_NO_POLICY = 2'd1;
  localparam bit [1:0] ST_DROP_NESTING = 2'd2;
  localparam bit [1:0] ST_DROP_OVERFLOW = 2'd3;

  // Register offsets
  localparam bit [19:0] OFFSET_ID = 20'h0;
  localparam bit [19:0] OFFSET_STATUS = 20'h1;
  localparam bit [19:0] OFFSET_CONTROL = 20'h00;
  localparam bit [19:0] OFFSET_BSID = 20'h01;
  localparam bit [19:0] OFFSET_STAGE0 = 20'h08;
  localparam bit [19:0] OFFSET_COMMIT = 20'h10;

  // Address targets
  localparam bit [3:0] TARGET_SPINE = 4'd0;
  localparam bit [3:0] TARGET_ALL = 4'd15;

  // Table codes of COMMIT
  localparam bit [2:0] TABLE_KEY0 = 3'd0;
  localparam bit [2:0] TABLE_KEY1 = 3'd1;
  localparam bit [2:0] TABLE_POLICY0 = 3'd2;
  localparam bit [2:0] TABLE_POLICY1 = 3'd3;
  localparam bit [2:0] TABLE_LIST = 3'd4;
  localparam bit [2:0] TABLE_NESTED = 3'd5;

  typedef struct packed {
    bit [31:0] color;
    bit [23:0] endpoint;
    bit [15:0] flow_hash;
    bit [23:0] tag;
  } descriptor_t;

  typedef struct packed {
    bit [23:0]  tag;
    bit [1:0]   status;
    bit [3:0]   count;
    bit [239:0] labels;
  } result_t;

  // Set of the two-way policy table
  function automatic bit [7:0] policy_set(bit [31:0] color, bit [23:0] endpoint);
    return color[31:24] ^ color[23:16] ^ color[15:8] ^ color[7:0]
         ^ endpoint[23:16] ^ endpoint[15:8] ^ endpoint[7:0];
  endfunction

  // Selector of the weighted list choice
  function automatic bit [5:0] path_selector(bit [15:0] flow_hash);
    return flow_hash[5:0] ^ flow_hash[11:6] ^ {2'b00, flow_hash[15:12]};
  endfunction

  // Pick endpoint bits 7:0 so that a descriptor lands in a given set
  function automatic bit [23:0] endpoint_for_set(bit [31:0] color, bit [23:0] endpoint, bit [7:0] set);
    bit [23:0] adjusted;
    adjusted = endpoint;
    adjusted[7:0] = 8'h00;
    adjusted[7:0] = policy_set(color, adjusted) ^ set;
    return adjusted;
  endfunction

  // Row encoders
  function automatic bit [63:0] key_row(bit valid, bit [31:0] color, bit [23:0] endpoint);
    return {valid, 7'd0, color, endpoint};
  endfunction

  function automatic bit [63:0] path_word(bit valid, bit [1:0] last,
                                          bit [7:0] list0, bit [5:0] weight0,
                                          bit [7:0] list1, bit [5:0] weight1,
                                          bit [7:0] list2, bit [5:0] weight2,
                                          bit [7:0] list3, bit [5:0] weight3);
    return {valid, 1'b0, last, 4'd0, list3, weight3, list2, weight2, list1, weight1, list0, weight0};
  endfunction

  function automatic bit [255:0] list_word(bit [3:0] count, bit [239:0] labels);
    bit [255:0] row;
    row = '0;
    for (int i = 0; i < 6; i++)
      row[20*i +: 20] = labels[20*i +: 20];
    row[123:120] = count;
    for (int i = 6; i < LABELS; i++)
      row[20*i+8 +: 20] = labels[20*i +: 20];
    return row;
  endfunction

  function automatic bit [127:0] nested_word(bit [2:0] count, bit [119:0] labels);
    bit [127:0] row;
    row = '0;
    row[119:0] = labels;
    row[122:120] = count;
    return row;
  endfunction

  function automatic string status_name(bit [1:0] status);
    case (status)
      ST_PUSH: return "push";
      ST_NO_POLICY: return "no-policy";
      ST_DROP_NESTING: return "drop-nesting";
      default: return "drop-overflow";
    endcase
  endfunction

  function automatic string result_text(result_t r);
    string text;
    text = $sformatf("tag=%06h %s count=%0d labels=", r.tag, status_name(r.status), r.count);
    for (int i = 0; i < LABELS; i++)
      text = {text, $sformatf("%s%05h", (i == 0) ? "" : ",", r.labels[20*i +: 20])};
    return text;
  endfunction

  function automatic string descriptor_text(descriptor_t d);
    return $sformatf("color=%08h endpoint=%06h hash=%04h tag=%06h set=%02h",
                     d.color, d.endpoint, d.flow_hash, d.tag, policy_set(d.color, d.endpoint));
  endfunction

  // One pipe: tables, registers and staging
  class srh_pipe_model;
    bit [63:0]  key [2][256];
    bit         key_known [2][256];
    bit [127:0] policy [2][256];
    bit         policy_known [2][256];
    bit [255:0] list_row [256];
    bit         list_known [256];
    bit [127:0] nested [256];
    bit         nested_known [256];
    bit         enable;
    bit         enable_known;
    bit [11:0]  bsid_base;
    bit         bsid_range_enable;
    bit         bsid_known;
    bit [31:0]  staging [8];
    bit         staging_known [8];
    string      trace;

    function new();
      for (int w = 0; w < 2; w++)
        for (int s = 0; s < 256; s++) begin
          key[w][s] = '0;
          key_known[w][s] = 1'b0;
          policy[w][s] = '0;
          policy_known[w][s] = 1'b0;
        end
      for (int r = 0; r < 256; r++) begin
        list_row[r] = '0;
        list_known[r] = 1'b0;
        nested[r] = '0;
        nested_known[r] = 1'b0;
      end
      for (int k = 0; k < 8; k++) begin
        staging[k] = '0;
        staging_known[k] = 1'b0;
      end
      enable = 1'b0;
      enable_known = 1'b0;
      bsid_base = '0;
      bsid_range_enable = 1'b0;
      bsid_known = 1'b0;
      trace = "";
    endfunction

    function srh_pipe_model copy();
      srh_pipe_model other;
      other = new();
      other.key = key;
      other.key_known = key_known;
      other.policy = policy;
      other.policy_known = policy_known;
      other.list_row = list_row;
      other.list_known = list_known;
      other.nested = nested;
      other.nested_known = nested_known;
      other.enable = enable;
      other.enable_known = enable_known;
      other.bsid_base = bsid_base;
      other.bsid_range_enable = bsid_range_enable;
      other.bsid_known = bsid_known;
      other.staging = staging;
      other.staging_known = staging_known;
      return other;
    endfunction

    // Core reset clears configuration registers only
    function void core_reset();
      enable = 1'b0;
      enable_known = 1'b1;
      bsid_base = '0;
      bsid_range_enable = 1'b0;
      bsid_known = 1'b1;
    endfunction

    function bit [255:0] staging_row();
      bit [255:0] row;
      for (int k = 0; k < 8; k++)
        row[32*k +: 32] = staging[k];
      return row;
    endfunction

    function bit staging_words_known(int words);
      for (int k = 0; k < words; k++)
        if (!staging_known[k])
          return 1'b0;
      return 1'b1;
    endfunction

    function void commit(bit [2:0] table_code, bit [7:0] row);
      bit [255:0] data;
      data = staging_row();
      case (table_code)
        TABLE_KEY0, TABLE_KEY1: begin
          key[table_code[0]][row] = data[63:0];
          key_known[table_code[0]][row] = staging_words_known(2);
        end
        TABLE_POLICY0, TABLE_POLICY1: begin
          policy[table_code[0]][row] = data[127:0];
          policy_known[table_code[0]][row] = staging_words_known(4);
        end
        TABLE_LIST: begin
          list_row[row] = data;
          list_known[row] = staging_words_known(8);
        end
        TABLE_NESTED: begin
          nested[row] = data[127:0];
          nested_known[row] = staging_words_known(4);
        end
        default: ;
      endcase
    endfunction

    function void write(bit [19:0] offset, bit [31:0] data);
      if (offset == OFFSET_CONTROL) begin
        enable = data[0];
        enable_known = 1'b1;
      end else if (offset == OFFSET_BSID) begin
        bsid_base = data[11:0];
        bsid_range_enable = data[16];
        bsid_known = 1'b1;
      end else if (offset >= OFFSET_STAGE0 && offset < OFFSET_STAGE0 + 8) begin
        staging[offset[2:0]] = data;
        staging_known[offset[2:0]] = 1'b1;
      end else if (offset == OFFSET_COMMIT) begin
        commit(data[10:8], data[7:0]);
      end
    endfunction

    // Forget what an operation of unknown outcome may have changed
    function void forget(bit [19:0] offset, bit [31:0] data);
      if (offset == OFFSET_CONTROL)
        enable_known = 1'b0;
      else if (offset == OFFSET_BSID)
        bsid_known = 1'b0;
      else if (offset >= OFFSET_STAGE0 && offset < OFFSET_STAGE0 + 8)
        staging_known[offset[2:0]] = 1'b0;
      else if (offset == OFFSET_COMMIT)
        case (data[10:8])
          TABLE_KEY0, TABLE_KEY1: key_known[data[8]][data[7:0]] = 1'b0;
          TABLE_POLICY0, TABLE_POLICY1: policy_known[data[8]][data[7:0]] = 1'b0;
          TABLE_LIST: list_known[data[7:0]] = 1'b0;
          TABLE_NESTED: nested_known[data[7:0]] = 1'b0;
          default: ;
        endcase
    endfunction

    function bit [31:0] read(bit [19:0] offset, output bit known);
      known = 1'b1;
      if (offset == OFFSET_CONTROL) begin
        known = enable_known;
        return {31'd0, enable};
      end
      if (offset == OFFSET_BSID) begin
        known = bsid_known;
        return {15'd0, bsid_range_enable, 4'd0, bsid_base};
      end
      if (offset >= OFFSET_STAGE0 && offset < OFFSET_STAGE0 + 8) begin
        known = staging_known[offset[2:0]];
        return staging[offset[2:0]];
      end
      return 32'd0;
    endfunction

    function bit is_local(bit [19:0] label);
      return bsid_range_enable && (label[19:8] == bsid_base);
    endfunction

    // Descriptor to result; known is 0 when the result rests on an unwritten row or register
    function result_t evaluate(descriptor_t d, output bit known);
      result_t result;
      bit [7:0] set;
      bit hit [2];
      int way;
      bit [127:0] row;
      bit [63:0] path;
      bit [1:0] last;
      bit [5:0] selector;
      int chosen;
      int weight_sum;
      bit [7:0] list_index;
      bit [255:0] list_data;
      int count;
      bit [19:0] stack [LABELS];
      bit [19:0] merged [LABELS];
      int position;
      bit [127:0] nested_data;
      int nested_count;
      int new_count;

      result = '0;
      result.tag = d.tag;
      known = 1'b1;
      trace = "";

      // Enable
      if (!enable_known) begin
        known = 1'b0;
        return result;
      end
      if (!enable) begin
        result.status = ST_NO_POLICY;
        trace = "disabled";
        return result;
      end

      // Policy match
      set = policy_set(d.color, d.endpoint);
      for (int w = 0; w < 2; w++)
        hit[w] = key[w][set][63] && key[w][set][55:24] == d.color && key[w][set][23:0] == d.endpoint;
      if (!key_known[0][set] || (!hit[0] && !key_known[1][set])) begin
        known = 1'b0;
        return result;
      end
      if (hit[0])
        way = 0;
      else if (hit[1])
        way = 1;
      else begin
        result.status = ST_NO_POLICY;
        trace = $sformatf("set %02h miss", set);
        return result;
      end
      if (!policy_known[way][set]) begin
        known = 1'b0;
        return result;
      end
      row = policy[way][set];

      // Path selection
      if (row[127])
        path = row[127:64];
      else if (row[63])
        path = row[63:0];
      else begin
        result.status = ST_NO_POLICY;
        trace = $sformatf("set %02h way %0d no valid path", set, way);
        return result;
      end
      last = path[61:60];
      selector = path_selector(d.flow_hash);
      chosen = int'(last);
      weight_sum = 0;
      for (int k = 0; k < 3; k++)
        if (k < int'(last)) begin
          weight_sum += int'(path[14*k +: 6]);
          if (int'(selector) < weight_sum) begin
            chosen = k;
            break;
          end
        end
      list_index = path[14*chosen+6 +: 8];
      trace = $sformatf("set %02h way %0d %s entry %0d list %02h", set, way, row[127] ? "active" : "backup",
                        chosen, list_index);

      // List fetch
      if (!list_known[list_index]) begin
        known = 1'b0;
        return result;
      end
      list_data = list_row[list_index];
      count = int'(list_data[123:120]);
      if (count > LABELS) begin
        result.status = ST_DROP_OVERFLOW;
        trace = {trace, " list overflow"};
        return result;
      end
      for (int i = 0; i < LABELS; i++) begin
        if (i < 6)
          stack[i] = list_data[20*i +: 20];
        else
          stack[i] = list_data[20*i+8 +: 20];
        if (i >= count)
          stack[i] = '0;
      end

      // Binding-SID stages
      for (int stage = 0; stage < STAGES; stage++) begin
        if (count > 0 && !bsid_known) begin
          known = 1'b0;
          return result;
        end
        position = -1;
        for (int i = 0; i < LABELS; i++)
          if (position < 0 && i < count && is_local(stack[i]))
            position = i;
        if (position < 0)
          continue;
        if (!nested_known[stack[position][7:0]]) begin
          known = 1'b0;
          return result;
        end
        nested_data = nested[stack[position][7:0]];
        nested_count = int'(nested_data[122:120]);
        trace = {trace, $sformatf(" stage%0d pos %0d nested %02h n=%0d", stage + 1, position,
                                  stack[position][7:0], nested_count)};
        if (nested_count == 7) begin
          result.status = ST_DROP_OVERFLOW;
          return result;
        end
        new_count = count - 1 + nested_count;
        if (new_count > LABELS) begin
          result.status = ST_DROP_OVERFLOW;
          return result;
        end
        for (int j = 0; j < LABELS; j++) begin
          if (j >= new_count)
            merged[j] = '0;
          else if (j < position)
            merged[j] = stack[j];
          else if (j < position + nested_count)
            merged[j] = nested_data[20*(j-position) +: 20];
          else
            merged[j] = stack[j - nested_count + 1];
        end
        stack = merged;
        count = new_count;
      end

      // Result check
      if (count > 0 && !bsid_known) begin
        known = 1'b0;
        return result;
      end
      for (int i = 0; i < LABELS; i++)
        if (i < count && is_local(stack[i])) begin
          result.status = ST_DROP_NESTING;
          trace = {trace, $sformatf(" nesting at %0d", i)};
          return result;
        end
      result.status = ST_PUSH;
      result.count = 4'(count);
      for (int i = 0; i < LABELS; i++)
        result.labels[20*i +: 20] = stack[i];
      return result;
    endfunction
  endclass

  // The block: eight pipes and the spine registers
  class srh_model;
    srh_pipe_model pipe [PIPES];
    bit status_core_reset;
    bit status_known;

    function new();
      for (int p = 0; p < PIPES; p++)
        pipe[p] = new();
      status_core_reset = 1'b0;
      status_known = 1'b0;
    endfunction

    function void core_reset();
      for (int p = 0; p < PIPES; p++)
        pipe[p].core_reset();
    endfunction

    function void reg_reset();
      status_core_reset = 1'b0;
      status_known = 1'b1;
    endfunction

    function void note_core_reset();
      status_core_reset = 1'b1;
    endfunction

    function bit [31:0] spine_read(bit [19:0] offset, output bit known);
      known = 1'b1;
      if (offset == OFFSET_ID)
        return ID_VALUE;
      if (offset == OFFSET_STATUS) begin
        known = status_known;
        return {31'd0, status_core_reset};
      end
      return 32'd0;
    endfunction

    function void spine_write(bit [19:0] offset, bit [31:0] data);
      if (offset == OFFSET_STATUS && data[0]) begin
        status_core_reset = 1'b0;
        status_known = 1'b1;
      end
    endfunction
  endclass

  // Hand-worked checks of the model itself
  function automatic int self_test();
    srh_pipe_model m;
    descriptor_t d;
    result_t r;
    bit known;
    int failures;
    bit [239:0] labels;

    failures = 0;
    if (policy_set(32'hA000_0000, 24'h00000F) != 8'hAF)
      failures++;
    if (policy_set(32'h0102_0304, 24'h050607) != 8'h00)
      failures++;
    if (path_selector(16'h1234) != 6'h3D)
      failures++;
    if (path_selector(16'hFFFF) != 6'h0F)
      failures++;
    if (policy_set(32'h1234_5678, endpoint_for_set(32'h1234_5678, 24'hABCDEF, 8'h5A)) != 8'h5A)
      failures++;

    // Disabled pipe
    m = new();
    m.core_reset();
    d = '{color: 32'h0000_0001, endpoint: 24'h000001, flow_hash: 16'h0000, tag: 24'h00A001};
    r = m.evaluate(d, known);
    if (!known || r.status != ST_NO_POLICY || r.count != 0 || r.labels != 0 || r.tag != 24'h00A001)
      failures++;

    // Set 00: way 1 hit, backup path, four weighted lists
    m.write(OFFSET_CONTROL, 1);
    m.write(OFFSET_BSID, 32'h0001_0ABC);
    m.key[0][0] = key_row(1, 32'h0000_0001, 24'h000002);
    m.key[1][0] = key_row(1, 32'h0000_0001, 24'h000001);
    m.key_known[0][0] = 1;
    m.key_known[1][0] = 1;
    m.policy[1][0] = {path_word(0, 0, 8'h00, 0, 8'h00, 0, 8'h00, 0, 8'h00, 0),
                      path_word(1, 3, 8'h10, 10, 8'h11, 0, 8'h12, 5, 8'h00, 0)};
    m.policy_known[1][0] = 1;
    labels = '0;
    labels[19:0] = 20'hABC05;
    labels[39:20] = 20'h00111;
    labels[59:40] = 20'hABC06;
    labels[79:60] = 20'hABC07;
    m.list_row[8'h10] = list_word(3, labels);
    m.list_known[8'h10] = 1;
    m.list_row[8'h12] = list_word(13, '0);
    m.list_known[8'h12] = 1;
    m.nested[8'h05] = nested_word(2, {80'd0, 20'h00222, 20'h00333});
    m.nested_known[8'h05] = 1;
    m.nested[8'h06] = nested_word(0, '0);
    m.nested_known[8'h06] = 1;

    // Selector 0 takes entry 0 (list 10): ABC05 becomes 333,222, then ABC06 is removed; ABC07 is stale
    r = m.evaluate(d, known);
    if (!known || r.status != ST_PUSH || r.count != 3 || r.labels[59:0] != {20'h00111, 20'h00222, 20'h00333}
        || r.labels[239:60] != 0)
      failures++;

    // Selector 12 passes entry 1 of weight 0 and takes entry 2 (list 12, count 13)
    d.flow_hash = 16'h000C;
    r = m.evaluate(d, known);
    if (!known || r.status != ST_DROP_OVERFLOW || r.count != 0)
      failures++;

    // Selector 15 is beyond the sum 10+0+5, so entry 3 (list 00, unwritten) is taken
    d.flow_hash = 16'h000F;
    r = m.evaluate(d, known);
    if (known)
      failures++;

    // A third local label is a nesting drop
    labels[79:60] = 20'hABC05;
    m.list_row[8'h10] = list_word(4, labels);
    d.flow_hash = 16'h0000;
    r = m.evaluate(d, known);
    if (!known || r.status != ST_DROP_NESTING || r.count != 0 || r.labels != 0)
      failures++;

    // Nested count 7 is an overflow
    m.nested[8'h05] = nested_word(7, '0);
    r = m.evaluate(d, known);
    if (!known || r.status != ST_DROP_OVERFLOW)
      failures++;
    return failures;
  endfunction

endpackage
