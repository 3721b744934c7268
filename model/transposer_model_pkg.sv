package transposer_model_pkg;

  localparam int MaxLanes = 8;
  localparam int TableEntries = 64;
  localparam int TileRows = 16;
  localparam int CreditDepth = 16;
  localparam int DescriptorCredits = 8;

  // register map
  localparam logic [15:0] AddrControl = 16'h0000;
  localparam logic [15:0] AddrStatus = 16'h0004;
  localparam logic [15:0] AddrError = 16'h0008;
  localparam logic [15:0] AddrBatch = 16'h000C;
  localparam logic [15:0] AddrSegment = 16'h0400;

  localparam int ErrorWriteRefused = 8;
  localparam int ErrorStartRefused = 9;
  localparam int ErrorMaskCredit = 10;
  localparam int ErrorDescCredit = 11;
  localparam int ErrorTableGap = 12;

  typedef logic [255:0] beat_t;

  typedef struct {
    bit op;
    int unsigned pass;
    int unsigned seg;
    int unsigned tile;
    int unsigned rows;
    bit half;
    int unsigned slot;
    bit first;
    bit last;
    bit close;
    bit batch_end;
    int unsigned seq;
  } descriptor_t;

  typedef struct {
    beat_t data;
    logic [31:0] tag;
  } mask_t;

  typedef struct {
    descriptor_t desc;
    beat_t rows[TileRows];
    int unsigned filled;
  } tile_t;

  // field packing

  function automatic logic [39:0] pack_descriptor(descriptor_t d);
    logic [39:0] w;
    w = '0;
    w[0] = d.op;
    w[5:1] = d.pass[4:0];
    w[11:6] = d.seg[5:0];
    w[18:12] = d.tile[6:0];
    w[23:19] = d.rows[4:0];
    w[24] = d.half;
    w[28:25] = d.slot[3:0];
    w[29] = d.first;
    w[30] = d.last;
    w[31] = d.close;
    w[32] = d.batch_end;
    w[39:33] = d.seq[6:0];
    return w;
  endfunction

  function automatic logic [23:0] pack_side(int unsigned seg, int unsigned token, int unsigned pass, bit op, bit last);
    logic [23:0] s;
    s[5:0] = seg[5:0];
    s[16:6] = token[10:0];
    s[21:17] = pass[4:0];
    s[22] = op;
    s[23] = last;
    return s;
  endfunction

  function automatic logic [31:0] pack_mask_tag(int unsigned pass, int unsigned seg, int unsigned qtile, int unsigned ktile,
                                                bit seg_last, bit batch_end, int unsigned seq);
    logic [31:0] t;
    t[4:0] = pass[4:0];
    t[10:5] = seg[5:0];
    t[17:11] = qtile[6:0];
    t[24:18] = ktile[6:0];
    t[25] = seg_last;
    t[26] = batch_end;
    t[31:27] = seq[4:0];
    return t;
  endfunction

  function automatic string describe_tag(logic [31:0] t);
    return $sformatf("pass %0d seg %0d q %0d k %0d seg_last %0d batch_end %0d seq %0d",
                     t[4:0], t[10:5], t[17:11], t[24:18], t[25], t[26], t[31:27]);
  endfunction

  function automatic string describe_side(logic [23:0] s);
    return $sformatf("seg %0d token %0d pass %0d op %0d last %0d", s[5:0], s[16:6], s[21:17], s[22], s[23]);
  endfunction

  function automatic string describe_descriptor(descriptor_t d);
    return $sformatf("op %0d pass %0d seg %0d tile %0d rows %0d half %0d slot %0d first %0d last %0d close %0d end %0d seq %0d",
                     d.op, d.pass, d.seg, d.tile, d.rows, d.half, d.slot, d.first, d.last, d.close, d.batch_end, d.seq);
  endfunction

  function automatic int unsigned tiles_of(int unsigned length);
    return (length + TileRows - 1) / TileRows;
  endfunction

  // passes needed to carry a number of 16-element streams on the lanes
  function automatic int unsigned passes_for(int unsigned streams, int unsigned lanes);
    return (streams + lanes - 1) / lanes;
  endfunction

  // bit 16i+j set when query row 16q+i and key row 16k+j are inside the segment
  function automatic beat_t mask_bits(int unsigned length, int unsigned qtile, int unsigned ktile);
    beat_t m;
    m = '0;
    for (int i = 0; i < TileRows; i++)
      for (int j = 0; j < TileRows; j++)
        m[16 * i + j] = (16 * qtile + i < length) && (16 * ktile + j < length);
    return m;
  endfunction

  // beat e of a tile: element e of every row, zero past the valid rows
  function automatic beat_t egress_beat(tile_t t, int unsigned e);
    beat_t b;
    b = '0;
    for (int r = 0; r < TileRows; r++)
      if (r < t.desc.rows)
        b[16 * r +: 16] = t.rows[r][16 * e +: 16];
    return b;
  endfunction

  // expected sideband of beat i of a tile
  function automatic logic [23:0] expected_side(descriptor_t d, int unsigned i);
    return pack_side(d.seg, 16 * d.tile + i, d.pass, d.op, d.last && (i == d.rows - 1));
  endfunction

  class transposer_model;

    int unsigned num_lanes;
    bit with_masks;

    // register state
    int unsigned seg_length[TableEntries];
    int unsigned seg_start[TableEntries];
    int unsigned batch_segments;
    int unsigned batch_passes;
    bit [12:8] error_flags;
    bit slice_error[MaxLanes];

    // mapper and mask generator state kept across batches
    bit write_half;
    int unsigned write_slot;
    int unsigned desc_seq;
    int unsigned mask_seq;

    // issued descriptors, for a bench that plays the top
    descriptor_t descriptors[$];
    int unsigned batch_descriptors;

    // per-lane scoreboard
    tile_t filling[MaxLanes][$];
    tile_t complete[MaxLanes][$];
    beat_t waiting_data[MaxLanes][$];
    logic [23:0] waiting_side[MaxLanes][$];
    int unsigned egress_index[MaxLanes];
    int unsigned beats_in[MaxLanes];
    int unsigned beats_out[MaxLanes];

    mask_t masks[$];
    int unsigned masks_out;

    function new(int unsigned lanes, bit masks_kept = 1);
      num_lanes = lanes;
      with_masks = masks_kept;
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < TableEntries; i++) begin
        seg_length[i] = 1;
        seg_start[i] = 0;
      end
      batch_segments = 1;
      batch_passes = 1;
      error_flags = '0;
      write_half = 0;
      write_slot = 0;
      desc_seq = 0;
      mask_seq = 0;
      descriptors.delete();
      masks.delete();
      masks_out = 0;
      for (int l = 0; l < MaxLanes; l++) begin
        slice_error[l] = 0;
        filling[l].delete();
        complete[l].delete();
        waiting_data[l].delete();
        waiting_side[l].delete();
        egress_index[l] = 0;
        beats_in[l] = 0;
        beats_out[l] = 0;
      end
    endfunction

    // register port

    function logic [31:0] read_register(logic [15:0] address);
      int unsigned word;
      word = address[15:2];
      if (word == AddrBatch[15:2])
        return {18'd0, batch_passes[5:0], 1'b0, batch_segments[6:0]};
      if (word >= AddrSegment[15:2] && word < AddrSegment[15:2] + TableEntries)
        return {3'd0, seg_start[word - AddrSegment[15:2]][16:0], seg_length[word - AddrSegment[15:2]][11:0]};
      if (word == AddrError[15:2])
        return error_word();
      return '0;
    endfunction

    function logic [31:0] error_word();
      logic [31:0] w;
      w = '0;
      for (int l = 0; l < MaxLanes; l++)
        w[l] = slice_error[l];
      w[12:8] = error_flags;
      return w;
    endfunction

    // busy is what the bench knows of MAPPER_BUSY or MASK_BUSY in the cycle the write executes
    function void write_register(logic [15:0] address, logic [31:0] data, bit busy);
      int unsigned word;
      word = address[15:2];

      if (word == AddrControl[15:2]) begin
        if (data[0]) begin
          if (busy)
            error_flags[ErrorStartRefused] = 1;
          else
            start_batch();
        end
      end else if (word == AddrError[15:2]) begin
        error_flags = error_flags & ~data[12:8];
      end else if (word == AddrBatch[15:2]) begin
        if (busy || data[6:0] < 1 || data[6:0] > 64 || data[13:8] < 1 || data[13:8] > 32)
          error_flags[ErrorWriteRefused] = 1;
        else begin
          batch_segments = data[6:0];
          batch_passes = data[13:8];
        end
      end else if (word >= AddrSegment[15:2] && word < AddrSegment[15:2] + TableEntries) begin
        if (busy || data[11:0] == 0 || data[11:0] > 2048)
          error_flags[ErrorWriteRefused] = 1;
        else begin
          seg_length[word - AddrSegment[15:2]] = data[11:0];
          seg_start[word - AddrSegment[15:2]] = data[28:12];
        end
      end
    endfunction

    // batch

    function bit table_has_gap();
      for (int s = 1; s < batch_segments; s++)
        if (seg_start[s] != seg_start[s - 1] + seg_length[s - 1])
          return 1;
      return 0;
    endfunction

    function void start_batch();
      int unsigned total;
      int unsigned issued;
      int unsigned mask_total;
      int unsigned mask_count;

      if (table_has_gap())
        error_flags[ErrorTableGap] = 1;

      total = 0;
      mask_total = 0;
      for (int s = 0; s < batch_segments; s++) begin
        total += 2 * tiles_of(seg_length[s]);
        mask_total += tiles_of(seg_length[s]) * tiles_of(seg_length[s]);
      end
      total *= batch_passes;
      mask_total *= batch_passes;
      batch_descriptors = total;

      issued = 0;
      mask_count = 0;
      for (int p = 0; p < batch_passes; p++) begin
        for (int s = 0; s < batch_segments; s++) begin
          int unsigned tiles;
          tiles = tiles_of(seg_length[s]);

          for (int op = 0; op < 2; op++) begin
            for (int t = 0; t < tiles; t++) begin
              descriptor_t d;
              issued++;
              d.op = op[0];
              d.pass = p;
              d.seg = s;
              d.tile = t;
              d.rows = (seg_length[s] - 16 * t > 16) ? 16 : seg_length[s] - 16 * t;
              d.half = write_half;
              d.slot = write_slot;
              d.first = (t == 0);
              d.last = (t == tiles - 1);
              d.batch_end = (issued == total);
              d.close = (write_slot == 15) || d.batch_end;
              d.seq = desc_seq % 128;
              desc_seq = (desc_seq + 1) % 128;
              if (d.close) begin
                write_half = !write_half;
                write_slot = 0;
              end else
                write_slot++;
              add_descriptor(d);
            end
          end

          for (int q = 0; q < tiles && with_masks; q++) begin
            for (int k = 0; k < tiles; k++) begin
              mask_t m;
              mask_count++;
              m.data = mask_bits(seg_length[s], q, k);
              m.tag = pack_mask_tag(p, s, q, k, (q == tiles - 1) && (k == tiles - 1), mask_count == mask_total, mask_seq);
              mask_seq = (mask_seq + 1) % 32;
              masks.push_back(m);
            end
          end
        end
      end
    endfunction

    function void add_descriptor(descriptor_t d);
      descriptors.push_back(d);
      for (int l = 0; l < num_lanes; l++) begin
        tile_t t;
        t.desc = d;
        t.filled = 0;
        filling[l].push_back(t);
      end
      for (int l = 0; l < num_lanes; l++)
        match(l);
    endfunction

    // ingress, in the order each lane accepted its beats

    function void ingress(int unsigned lane, beat_t data, logic [23:0] side);
      waiting_data[lane].push_back(data);
      waiting_side[lane].push_back(side);
      beats_in[lane]++;
      match(lane);
    endfunction

    // pair waiting beats with rows of described tiles
    function void match(int unsigned lane);
      while (waiting_data[lane].size() > 0 && filling[lane].size() > 0) begin
        beat_t data;
        logic [23:0] side;
        data = waiting_data[lane].pop_front();
        side = waiting_side[lane].pop_front();
        if (side != expected_side(filling[lane][0].desc, filling[lane][0].filled))
          slice_error[lane] = 1;
        filling[lane][0].rows[filling[lane][0].filled] = data;
        filling[lane][0].filled++;
        if (filling[lane][0].filled == filling[lane][0].desc.rows)
          complete[lane].push_back(filling[lane].pop_front());
      end
    endfunction

    // egress, returns 0 and a reason on a mismatch
    function bit egress(int unsigned lane, beat_t data, output string reason);
      beat_t expected;
      reason = "";
      if (complete[lane].size() == 0) begin
        if (filling[lane].size() == 0)
          reason = "beat with no tile outstanding";
        else
          reason = $sformatf("beat of a tile that has only %0d of %0d rows (%s)", filling[lane][0].filled,
                             filling[lane][0].desc.rows, describe_descriptor(filling[lane][0].desc));
        return 0;
      end
      expected = egress_beat(complete[lane][0], egress_index[lane]);
      if (data !== expected) begin
        reason = $sformatf("beat %0d of tile (%s): got %h expected %h", egress_index[lane],
                           describe_descriptor(complete[lane][0].desc), data, expected);
        advance(lane);
        return 0;
      end
      advance(lane);
      return 1;
    endfunction

    function void advance(int unsigned lane);
      beats_out[lane]++;
      egress_index[lane]++;
      if (egress_index[lane] == TileRows) begin
        egress_index[lane] = 0;
        void'(complete[lane].pop_front());
      end
    endfunction

    function bit mask(beat_t data, logic [31:0] tag, output string reason);
      mask_t m;
      reason = "";
      if (masks.size() == 0) begin
        reason = $sformatf("mask with none outstanding (%s)", describe_tag(tag));
        return 0;
      end
      m = masks.pop_front();
      masks_out++;
      if (tag !== m.tag || data !== m.data) begin
        reason = $sformatf("mask %s data %h, expected %s data %h", describe_tag(tag), data, describe_tag(m.tag), m.data);
        return 0;
      end
      return 1;
    endfunction

    // outstanding work

    function int unsigned tiles_left(int unsigned lane);
      return filling[lane].size() + complete[lane].size();
    endfunction

    function bit lane_idle(int unsigned lane);
      return filling[lane].size() == 0 && complete[lane].size() == 0 && waiting_data[lane].size() == 0;
    endfunction

    function bit idle();
      for (int l = 0; l < num_lanes; l++)
        if (!lane_idle(l))
          return 0;
      return masks.size() == 0;
    endfunction

    function string outstanding();
      string s;
      s = $sformatf("masks %0d", masks.size());
      for (int l = 0; l < num_lanes; l++)
        s = {s, $sformatf(", lane %0d tiles %0d beats waiting %0d", l, tiles_left(l), waiting_data[l].size())};
      return s;
    endfunction

  endclass

endpackage
