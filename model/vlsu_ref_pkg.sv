// Untimed reference model of the gather-scatter block's memory semantics
package vlsu_ref_pkg;

  typedef bit [41:0] line_t;
  typedef bit [511:0] line_data_t;

  typedef enum int {
    ELEM_OK,
    ELEM_INACTIVE,
    ELEM_ERROR
  } elem_kind_e;

  // Memory content that no scatter has written yet. It is a fixed function of the line
  // address, so the cache models and the model agree without sharing a table.
  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic line_data_t initial_line(line_t line);
    line_data_t value;
    for (int w = 0; w < 8; w++) begin
      value[64*w +: 64] = mix64({19'd0, line, 3'(w)});
    end
    return value;
  endfunction

  // one sequencer operation
  class vlsu_op;
    int id;
    bit scatter;
    bit indexed;
    bit [1:0] width;
    bit [6:0] vl_field;
    bit [2:0] tag;
    bit [63:0] base;
    bit [63:0] stride;
    bit [63:0] index[64];
    bit [63:0] data[64];
    bit mask[64];

    // filled by the model at issue
    elem_kind_e kind[64];
    bit [63:0] expect_data[64];
    bit done_err;
    bit [7:0] written[bit [47:0]];
    bit [7:0] previous[bit [47:0]];

    function new();
      id = 0;
      scatter = 0;
      indexed = 0;
      width = 0;
      vl_field = 0;
      tag = 0;
      base = 0;
      stride = 0;
      for (int n = 0; n < 64; n++) begin
        index[n] = 0;
        data[n] = 0;
        mask[n] = 1;
        kind[n] = ELEM_INACTIVE;
        expect_data[n] = 0;
      end
      done_err = 0;
    endfunction

    function int vl();
      return vl_field > 64 ? 64 : int'(vl_field);
    endfunction

    function int beats();
      return vl() == 0 ? 1 : (vl() + 3) / 4;
    endfunction

    function int groups();
      return scatter ? 0 : (vl() + 7) / 8;
    endfunction

    function int bytes();
      return 1 << width;
    endfunction

    function bit [63:0] address(int n);
      if (indexed) begin
        return base + index[n];
      end
      return base + 64'(n) * stride;
    endfunction

    function string describe();
      string kind;
      string addressing;
      kind = "gather";
      addressing = "strided";
      if (scatter) kind = "scatter";
      if (indexed) addressing = "indexed";
      return $sformatf("op %0d tag %0d %s %s width %0d vl %0d base %h stride %h",
                       id, tag, kind, addressing, bytes(), vl_field, base, stride);
    endfunction
  endclass

  // memory in sequencer order
  class vlsu_ref_model;
    line_data_t lines[line_t];
    bit poisoned[line_t];

    function line_data_t line(line_t address);
      if (lines.exists(address)) begin
        return lines[address];
      end
      return initial_line(address);
    endfunction

    function bit [7:0] read_byte(bit [47:0] address);
      line_data_t value;
      value = line(address[47:6]);
      return value[8*address[5:0] +: 8];
    endfunction

    function void write_byte(bit [47:0] address, bit [7:0] value);
      line_data_t updated;
      updated = line(address[47:6]);
      updated[8*address[5:0] +: 8] = value;
      lines[address[47:6]] = updated;
    endfunction

    // Classify every element and apply the operation. Masked-off elements and elements
    // beyond vl are never checked for errors.
    function void execute(vlsu_op op);
      op.done_err = 0;
      op.written.delete();
      op.previous.delete();
      for (int n = 0; n < 64; n++) begin
        bit [63:0] address;
        bit bad;
        op.expect_data[n] = 0;
        if (n >= op.vl() || !op.mask[n]) begin
          op.kind[n] = ELEM_INACTIVE;
          continue;
        end

        // range, alignment, then a line the cache cannot read
        address = op.address(n);
        bad = address[63:48] != 0 || (address & 64'(op.bytes() - 1)) != 0;
        if (!bad && !op.scatter) begin
          bad = poisoned.exists(address[47:6]);
        end
        if (bad) begin
          op.kind[n] = ELEM_ERROR;
          op.done_err = 1;
          continue;
        end
        op.kind[n] = ELEM_OK;

        // gather element reads, scatter element writes in element order
        for (int b = 0; b < op.bytes(); b++) begin
          bit [47:0] byte_address;
          byte_address = address[47:0] + 48'(b);
          if (op.scatter) begin
            if (!op.previous.exists(byte_address)) begin
              op.previous[byte_address] = read_byte(byte_address);
            end
            write_byte(byte_address, op.data[n][8*b +: 8]);
            op.written[byte_address] = op.data[n][8*b +: 8];
          end else begin
            op.expect_data[n][8*b +: 8] = read_byte(byte_address);
          end
        end
      end
    endfunction

    // expected register-file group g of a gather
    function void group(vlsu_op op, int g, output bit [511:0] data, output bit [7:0] mask,
                        output bit [7:0] err);
      data = 0;
      mask = 0;
      err = 0;
      for (int j = 0; j < 8; j++) begin
        int n;
        n = 8 * g + j;
        if (n >= op.vl()) begin
          continue;
        end
        if (op.kind[n] == ELEM_OK) begin
          mask[j] = 1;
          data[64*j +: 64] = op.expect_data[n];
        end else if (op.kind[n] == ELEM_ERROR) begin
          err[j] = 1;
        end
      end
    endfunction
  endclass

endpackage
