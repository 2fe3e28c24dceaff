// ---------------------------------------------------------------------------
// dir_ref_pkg.sv  Untimed reference model of the directory banks
// ---------------------------------------------------------------------------

package dir_ref_pkg;

  import dnc_pkg::*;

  // -------------------------------------------------------------------------
  // Request words
  // -------------------------------------------------------------------------

  function automatic logic [DREQ_W-1:0] make_request(
    input logic [1:0]  op,
    input logic [25:0] line,
    input logic        way,
    input logic [3:0]  fields,
    input logic        limit,
    input logic [63:0] data,
    input logic [31:0] smask
  );
    logic [DREQ_W-1:0] word;

    word = '0;
    word[Q_LINE +: 26]  = line;
    word[Q_OP +: 2]     = op;
    word[Q_WAY]         = way;
    word[Q_FIELDS +: 4] = fields;
    word[Q_LIMIT]       = limit;
    word[Q_WDATA +: 64] = data;
    word[Q_SMASK +: 32] = smask;
    return word;
  endfunction

  function automatic logic [25:0] make_line(input logic [13:0] high, input logic [7:0] set, input logic [3:0] slice);
    return {high, set, slice};
  endfunction

  function automatic logic [55:0] make_entry(
    input logic [14:0] tag,
    input logic [1:0]  state,
    input logic [6:0]  owner,
    input logic [31:0] sharers
  );
    return {tag, state, owner, sharers};
  endfunction

  // -------------------------------------------------------------------------
  // Model
  // -------------------------------------------------------------------------

  class dir_model;

    int          banks;
    logic [63:0] mem [16][256][2];
    int unsigned corrected [16];
    int unsigned uncorrectable [16];
    logic [7:0]  column [56];

    function new(input int dir_banks);
      int count;

      banks = dir_banks;
      count = 0;
      for (int value = 0; value < 256; value++) begin
        if ($countones(value) == 3) begin
          column[count] = 8'(value);
          count++;
        end
      end
      for (int b = 0; b < 16; b++) begin
        corrected[b]     = 0;
        uncorrectable[b] = 0;
        for (int s = 0; s < 256; s++) begin
          mem[b][s][0] = '0;
          mem[b][s][1] = '0;
        end
      end
    endfunction

    function logic [7:0] encode(input logic [55:0] data);
      logic [7:0] check;

      check = '0;
      for (int i = 0; i < 56; i++) begin
        if (data[i]) begin
          check ^= column[i];
        end
      end
      return check;
    endfunction

    function logic [63:0] codeword(input logic [55:0] data);
      return {encode(data), data};
    endfunction

    function void decode(input logic [63:0] word, output logic [55:0] data, output bit fixed, output bit bad);
      logic [7:0] syndrome;

      syndrome = encode(word[55:0]) ^ word[63:56];
      data     = word[55:0];
      fixed    = 0;
      bad      = 0;
      if (syndrome == 0) begin
        return;
      end
      if ($countones(syndrome) == 1) begin
        fixed = 1;
        return;
      end
      for (int i = 0; i < 56; i++) begin
        if (column[i] == syndrome) begin
          data[i] = ~data[i];
          fixed   = 1;
          return;
        end
      end
      bad = 1;
    endfunction

    function int bank_of(input logic [25:0] line);
      return int'(line[3:0]) % banks;
    endfunction

    function logic [3:0] slice_of(input int bank, input logic tag_high);
      if (tag_high && bank + banks < 16) begin
        return 4'(bank + banks);
      end
      return 4'(bank);
    endfunction

    function void count(ref int unsigned counter);
      if (counter < 65535) begin
        counter++;
      end
    endfunction

    // Executes one request in grant order. Returns 1 when the request
    // returns a result.
    function bit access(
      input  logic [DREQ_W-1:0] request,
      output logic [63:0]       result,
      output bit                unc_seen,
      output logic [8:0]        unc_at
    );
      logic [25:0] line;
      logic [1:0]  op;
      logic        way;
      logic [3:0]  fields;
      logic        limit;
      logic [63:0] data;
      logic [31:0] smask;
      int          bank;
      logic [7:0]  set;
      logic [14:0] tag;
      logic [55:0] entry [2];
      bit          fixed [2];
      bit          bad [2];
      bit          used [2];
      bit          hit [2];
      logic [1:0]  state [2];

      line   = request[Q_LINE +: 26];
      op     = request[Q_OP +: 2];
      way    = request[Q_WAY];
      fields = request[Q_FIELDS +: 4];
      limit  = request[Q_LIMIT];
      data   = request[Q_WDATA +: 64];
      smask  = request[Q_SMASK +: 32];
      bank   = bank_of(line);
      set    = line[11:4];
      tag    = {line[3], line[25:12]};
      result   = '0;
      unc_seen = 0;
      unc_at   = '0;

      if (op == DOP_RAW_READ) begin
        result = mem[bank][set][way];
        return 1;
      end
      if (op == DOP_RAW_WRITE) begin
        mem[bank][set][way] = data;
        return 0;
      end

      // Every read or write reads the whole set: each corrected way is
      // counted and scrubbed, each uncorrectable way counted, the last logged
      for (int w = 0; w < 2; w++) begin
        decode(mem[bank][set][w], entry[w], fixed[w], bad[w]);
        state[w] = entry[w][E_STATE +: 2];
        used[w]  = state[w] != ST_I;
        hit[w]   = !bad[w] && used[w] && entry[w][E_TAG +: 15] == tag;
        if (fixed[w]) begin
          count(corrected[bank]);
          mem[bank][set][w] = codeword(entry[w]);
        end
        if (bad[w]) begin
          count(uncorrectable[bank]);
          unc_seen = 1;
          unc_at   = {set, 1'(w)};
        end
      end

      if (op == DOP_READ) begin
        logic        result_way;
        logic [55:0] returned;
        bit          hit_found;
        bit          full;
        bit          unc;

        hit_found = 0;
        full      = 0;
        unc       = 0;
        returned  = '0;
        if (hit[0] || hit[1]) begin
          hit_found  = 1;
          result_way = hit[0] ? 1'b0 : 1'b1;
          returned   = entry[result_way];
        end else if (bad[0] || bad[1]) begin
          unc        = 1;
          result_way = 0;
        end else if (!used[0] || !used[1]) begin
          result_way = used[0] ? 1'b1 : 1'b0;
        end else begin
          full = 1;
          if (state[0] == ST_S) begin
            result_way = 0;
          end else if (state[1] == ST_S) begin
            result_way = 1;
          end else if (state[0] == ST_O) begin
            result_way = 0;
          end else if (state[1] == ST_O) begin
            result_way = 1;
          end else begin
            result_way = 0;
          end
          returned = entry[result_way];
        end
        // A victim carries its own slice, every other result the request's
        result = {slice_of(bank, full ? returned[55] : tag[14]), unc, full, result_way, hit_found, returned};
        return 1;
      end

      // Masked field update
      begin
        logic [55:0] merged;
        logic [31:0] sharer_mask;

        if (bad[way] && !(fields == 4'hF && !limit)) begin
          return 0;
        end
        merged = entry[way];
        if (fields[0]) begin
          merged[E_TAG +: 15] = tag;
        end
        if (fields[1]) begin
          merged[E_STATE +: 2] = data[E_STATE +: 2];
        end
        if (fields[2]) begin
          merged[E_OWNER +: 7] = data[E_OWNER +: 7];
        end
        if (fields[3]) begin
          sharer_mask = limit ? smask : '1;
          merged[E_SHARERS +: 32] = (merged[E_SHARERS +: 32] & ~sharer_mask) | (data[E_SHARERS +: 32] & sharer_mask);
        end
        mem[bank][set][way] = codeword(merged);
      end
      return 0;
    endfunction

  endclass

endpackage
