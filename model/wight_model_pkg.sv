// Wight-CGRA reference model at adv-step granularity

package wight_model_pkg;

  typedef logic [16:0] link_word_t;
  typedef logic [35:0] element_record_t;
  typedef logic [21:0] tile_record_t;
  typedef logic [119:0] context_part_t;
  typedef logic [127:0] memory_word_t;
  typedef logic [2:0][119:0] tile_parts_t;
  typedef logic signed [15:0] sample_t;
  typedef sample_t sample_queue_t[$];
  typedef logic [63:0] beat_queue_t[$];

  localparam int NUM_TILES = 8;
  localparam int NUM_ELEMENTS = 6;
  localparam int NUM_LANES = 4;
  localparam int MAX_CONTEXTS = 8;
  localparam int COUNT_MAX = 15;

  // Operation codes
  localparam logic [3:0] OPCODE_NOP = 4'd0;
  localparam logic [3:0] OPCODE_PASS = 4'd1;
  localparam logic [3:0] OPCODE_ADD = 4'd2;
  localparam logic [3:0] OPCODE_SUB = 4'd3;
  localparam logic [3:0] OPCODE_AND = 4'd4;
  localparam logic [3:0] OPCODE_OR = 4'd5;
  localparam logic [3:0] OPCODE_XOR = 4'd6;
  localparam logic [3:0] OPCODE_MAX = 4'd7;
  localparam logic [3:0] OPCODE_MIN = 4'd8;
  localparam logic [3:0] OPCODE_MULADD = 4'd9;
  localparam logic [3:0] OPCODE_MULACC = 4'd10;
  localparam logic [3:0] OPCODE_MUL = 4'd11;

  // Set modes
  localparam logic [1:0] SETS_SIMPLEX = 2'd0;
  localparam logic [1:0] SETS_DUPLEX = 2'd1;
  localparam logic [1:0] SETS_TRIPLEX = 2'd2;

  // Switch sources
  localparam logic [3:0] SOURCE_RESULT = 4'd0;
  localparam logic [3:0] SOURCE_FORWARD = 4'd6;
  localparam logic [3:0] SOURCE_NORTH = 4'd12;
  localparam logic [3:0] SOURCE_EAST = 4'd13;
  localparam logic [3:0] SOURCE_SOUTH = 4'd14;
  localparam logic [3:0] SOURCE_WEST = 4'd15;

  // Port order
  localparam int PORT_NORTH = 0;
  localparam int PORT_EAST = 1;
  localparam int PORT_SOUTH = 2;
  localparam int PORT_WEST = 3;

  // Configuration port commands (part 3)
  localparam logic [1:0] COMMAND_TRACKER_CLEAR = 2'd0;
  localparam logic [1:0] COMMAND_DATAPATH_CLEAR = 2'd1;

  typedef enum int {
    STRIKE_NONE,
    STRIKE_RELOAD,
    STRIKE_DEMOTE
  } strike_action_t;

  function automatic logic [3:0] result_source(int element);
    return 4'(element);
  endfunction

  function automatic logic [3:0] forward_source(int element);
    return 4'(6 + element);
  endfunction

  function automatic int tile_index(int column, int row);
    return 2 * column + row;
  endfunction

  // Record encoders

  function automatic element_record_t elem_record(logic [3:0] op, logic signed [15:0] coef,
                                                  logic [4:0] shift, logic round_en,
                                                  logic [3:0] sel_a, logic [3:0] sel_b,
                                                  logic b_zero, logic en);
    element_record_t record;
    record = '0;
    record[3:0] = op;
    record[19:4] = coef;
    record[24:20] = shift;
    record[25] = round_en;
    record[29:26] = sel_a;
    record[33:30] = sel_b;
    record[34] = b_zero;
    record[35] = en;
    return record;
  endfunction

  function automatic tile_record_t tile_record(logic [1:0] mode,
                                               logic [3:0] sel_n, logic en_n,
                                               logic [3:0] sel_e, logic en_e,
                                               logic [3:0] sel_s, logic en_s,
                                               logic [3:0] sel_w, logic en_w);
    tile_record_t record;
    record = '0;
    record[1:0] = mode;
    record[5:2] = sel_n;
    record[6] = en_n;
    record[10:7] = sel_e;
    record[11] = en_e;
    record[15:12] = sel_s;
    record[16] = en_s;
    record[20:17] = sel_w;
    record[21] = en_w;
    return record;
  endfunction

  function automatic context_part_t context_part(element_record_t rec0, element_record_t rec1,
                                                 element_record_t rec2);
    context_part_t part;
    part = '0;
    part[35:0] = rec0;
    part[71:36] = rec1;
    part[107:72] = rec2;
    return part;
  endfunction

  function automatic context_part_t tile_part(tile_record_t trec);
    context_part_t part;
    part = '0;
    part[21:0] = trec;
    return part;
  endfunction

  function automatic logic [7:0] sram_context_address(int row, int ctx, int part);
    return 8'(row * 32 + ctx * 4 + part);
  endfunction

  function automatic logic [6:0] cfg_address(int ctx, int part, int beat);
    return {3'(ctx), 2'(part), 2'(beat)};
  endfunction

  // Beat 3 carries only bits 119:96 and leaves the top byte zero.
  function automatic logic [31:0] cfg_beat(context_part_t part, int beat);
    logic [127:0] padded;
    padded = {8'h00, part};
    return padded[32 * beat +: 32];
  endfunction

  // Record fields

  function automatic logic [3:0] record_op(element_record_t record);
    return record[3:0];
  endfunction

  function automatic logic signed [15:0] record_coef(element_record_t record);
    return record[19:4];
  endfunction

  function automatic logic [4:0] record_shift(element_record_t record);
    return record[24:20];
  endfunction

  function automatic logic record_round(element_record_t record);
    return record[25];
  endfunction

  function automatic logic [3:0] record_sel_a(element_record_t record);
    return record[29:26];
  endfunction

  function automatic logic [3:0] record_sel_b(element_record_t record);
    return record[33:30];
  endfunction

  function automatic logic record_b_zero(element_record_t record);
    return record[34];
  endfunction

  function automatic logic record_en(element_record_t record);
    return record[35];
  endfunction

  // Reserved mode 3 behaves as simplex.
  function automatic logic [1:0] record_mode(tile_record_t record);
    return (record[1:0] == 2'd3) ? SETS_SIMPLEX : record[1:0];
  endfunction

  function automatic logic [3:0] record_port_select(tile_record_t record, int port);
    case (port)
      PORT_NORTH: return record[5:2];
      PORT_EAST: return record[10:7];
      PORT_SOUTH: return record[15:12];
      default: return record[20:17];
    endcase
  endfunction

  function automatic logic record_port_enable(tile_record_t record, int port);
    case (port)
      PORT_NORTH: return record[6];
      PORT_EAST: return record[11];
      PORT_SOUTH: return record[16];
      default: return record[21];
    endcase
  endfunction

  // SEC-DED (128,120)

  function automatic bit is_power_of_two(int value);
    return value != 0 && (value & (value - 1)) == 0;
  endfunction

  // Data bit index at a codeword position, or -1 for a check position.
  function automatic int data_index_at(int position);
    int powers;
    if (position < 1 || position > 127 || is_power_of_two(position)) return -1;
    powers = 0;
    for (int i = 0; i < 7; i++) begin
      if ((1 << i) <= position) powers++;
    end
    return position - powers - 1;
  endfunction

  function automatic logic [6:0] data_syndrome(context_part_t data);
    logic [6:0] syndrome;
    int index;
    syndrome = '0;
    index = 0;
    for (int position = 3; position < 128; position++) begin
      if (is_power_of_two(position)) continue;
      if (data[index]) syndrome ^= 7'(position);
      index++;
    end
    return syndrome;
  endfunction

  function automatic memory_word_t secded_encode(context_part_t data120);
    logic [6:0] check;
    check = data_syndrome(data120);
    return {^{data120, check}, check, data120};
  endfunction

  function automatic void secded_decode(input memory_word_t word128, output context_part_t data120,
                                        output bit corrected, output bit uncorrectable);
    logic [6:0] syndrome;
    logic parity_error;
    int index;

    data120 = word128[119:0];
    syndrome = data_syndrome(word128[119:0]) ^ word128[126:120];
    parity_error = ^word128;
    corrected = 0;
    uncorrectable = 0;

    if (parity_error) begin
      corrected = 1;
      index = data_index_at(int'(syndrome));
      if (index >= 0) data120[index] = ~data120[index];
    end else if (syndrome != 0) begin
      uncorrectable = 1;
    end
  endfunction

  // Arithmetic

  function automatic longint wrap40(longint value);
    logic [39:0] low;
    low = value[39:0];
    return longint'(signed'(low));
  endfunction

  function automatic logic [15:0] saturate16(longint value);
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic longint rounding(logic [4:0] shift, logic round_en);
    if (round_en && shift != 0) return longint'(1) << (shift - 1);
    return 0;
  endfunction

  // FIR workload

  function automatic int taps_per_tile(logic [1:0] mode);
    case (mode)
      SETS_DUPLEX: return 3;
      SETS_TRIPLEX: return 2;
      default: return 6;
    endcase
  endfunction

  function automatic int taps_per_lane(logic [1:0] mode);
    return 2 * taps_per_tile(mode);
  endfunction

  function automatic int members_per_tap(logic [1:0] mode);
    case (mode)
      SETS_DUPLEX: return 2;
      SETS_TRIPLEX: return 3;
      default: return 1;
    endcase
  endfunction

  // Steps from nb_s_in of tile (C,0) to its nb_s_out, without the strip's lane stages
  function automatic int fir_latency_steps(logic [1:0] mode);
    return 4 * taps_per_tile(mode) + 7;
  endfunction

  function automatic real macs_per_cycle(logic [1:0] mode, longint beats, longint cycles);
    if (cycles <= 0) return 0.0;
    return real'(taps_per_lane(mode) * NUM_LANES) * real'(beats) / real'(cycles);
  endfunction

  // Tap k holds the elements from k * members_per_tap up and reads the forward and result
  // of the lowest member of tap k-1. The unused selects (B of tap 0, disabled ports) are
  // parked on the S port input, which has no replicas, so their voters never raise an event.
  function automatic tile_parts_t fir_parts(logic [1:0] mode, bit top_tile, sample_t coefs[$],
                                            logic [4:0] shift, logic round_en,
                                            int odd_element = -1, sample_t odd_coef = 16'sd0);
    element_record_t records[NUM_ELEMENTS];
    tile_record_t trec;
    tile_parts_t parts;
    int width;
    int taps;
    int tap;
    int previous;
    logic [3:0] output_source;
    sample_t coef;

    width = members_per_tap(mode);
    taps = taps_per_tile(mode);

    for (int e = 0; e < NUM_ELEMENTS; e++) begin
      tap = e / width;
      coef = (tap < coefs.size()) ? coefs[tap] : 16'sd0;
      if (e == odd_element) coef = odd_coef;
      if (tap == 0) begin
        records[e] = elem_record(OPCODE_MULADD, coef, shift, round_en, SOURCE_SOUTH,
                                 SOURCE_SOUTH, 1'b1, 1'b1);
      end else begin
        previous = (tap - 1) * width;
        records[e] = elem_record(OPCODE_MULADD, coef, shift, round_en, forward_source(previous),
                                 result_source(previous), 1'b0, 1'b1);
      end
    end

    output_source = result_source((taps - 1) * width);
    if (top_tile) begin
      trec = tile_record(mode, SOURCE_SOUTH, 1'b0, SOURCE_SOUTH, 1'b0,
                         output_source, 1'b1, SOURCE_SOUTH, 1'b0);
    end else begin
      trec = tile_record(mode, output_source, 1'b1, SOURCE_SOUTH, 1'b0,
                         SOURCE_NORTH, 1'b1, SOURCE_SOUTH, 1'b0);
    end

    parts[0] = context_part(records[0], records[1], records[2]);
    parts[1] = context_part(records[3], records[4], records[5]);
    parts[2] = tile_part(trec);
    return parts;
  endfunction

  function automatic tile_parts_t fir_simplex_parts(bit top_tile, sample_t coefs[$],
                                                    logic [4:0] shift, logic round_en);
    return fir_parts(SETS_SIMPLEX, top_tile, coefs, shift, round_en);
  endfunction

  function automatic tile_parts_t fir_duplex_parts(bit top_tile, sample_t coefs[$],
                                                   logic [4:0] shift, logic round_en,
                                                   int odd_element = -1,
                                                   sample_t odd_coef = 16'sd0);
    return fir_parts(SETS_DUPLEX, top_tile, coefs, shift, round_en, odd_element, odd_coef);
  endfunction

  function automatic tile_parts_t fir_triplex_parts(bit top_tile, sample_t coefs[$],
                                                    logic [4:0] shift, logic round_en,
                                                    int odd_element = -1,
                                                    sample_t odd_coef = 16'sd0);
    return fir_parts(SETS_TRIPLEX, top_tile, coefs, shift, round_en, odd_element, odd_coef);
  endfunction

  // The oldest sample meets c_0 and the newest meets the last coefficient, so h[i] is
  // c_{T-1-i}. Every tap rounds and saturates before the next one adds to it.
  function automatic sample_queue_t fir_direct(sample_t samples[$], sample_t coefs[$],
                                               logic [4:0] shift, logic round_en);
    sample_queue_t filtered;
    int taps;
    longint sum;
    longint partial;
    longint sample;

    taps = coefs.size();
    for (int n = 0; n < samples.size(); n++) begin
      partial = 0;
      for (int j = 0; j < taps; j++) begin
        sample = (n - (taps - 1) + j >= 0) ? longint'(samples[n - (taps - 1) + j]) : 0;
        sum = (partial << shift) + sample * longint'(coefs[j]) + rounding(shift, round_en);
        partial = longint'(signed'(saturate16(wrap40(sum) >>> shift)));
      end
      filtered.push_back(sample_t'(partial));
    end
    return filtered;
  endfunction

  function automatic sample_queue_t fir_column(sample_t samples[$], sample_t bottom_coefs[$],
                                               sample_t top_coefs[$], logic [4:0] shift,
                                               logic round_en);
    return fir_direct(fir_direct(samples, bottom_coefs, shift, round_en), top_coefs, shift,
                      round_en);
  endfunction

  // Health rules

  function automatic bit count_requests(logic [3:0] count, logic [3:0] threshold);
    return threshold != 0 && count >= threshold;
  endfunction

  function automatic logic [5:0] tile_demote_requests(logic [5:0][3:0] counts,
                                                      logic [3:0] threshold);
    logic [5:0] requests;
    for (int e = 0; e < NUM_ELEMENTS; e++) requests[e] = count_requests(counts[e], threshold);
    return requests;
  endfunction

  function automatic logic [47:0] demote_requests(logic [47:0][3:0] counts,
                                                  logic [3:0] threshold);
    logic [47:0] requests;
    for (int i = 0; i < 48; i++) requests[i] = count_requests(counts[i], threshold);
    return requests;
  endfunction

  function automatic logic [23:0] pair_alarms(logic [23:0][3:0] counts, logic [3:0] threshold);
    logic [23:0] alarms;
    for (int i = 0; i < 24; i++) alarms[i] = count_requests(counts[i], threshold);
    return alarms;
  endfunction

  function automatic logic [3:0] saturating_add(logic [3:0] count, longint events);
    longint total;
    total = longint'(count) + events;
    return (total > longint'(COUNT_MAX)) ? 4'(COUNT_MAX) : total[3:0];
  endfunction

  function automatic strike_action_t strike_action(bit request, bit strike, bit demoted);
    if (!request || demoted) return STRIKE_NONE;
    if (!strike) return STRIKE_RELOAD;
    return STRIKE_DEMOTE;
  endfunction

  // Set membership for a mode, as a mask of the tile's six elements
  function automatic logic [5:0] set_members(logic [1:0] mode, int element);
    case (mode)
      SETS_DUPLEX: return 6'b11 << (element & ~1);
      SETS_TRIPLEX: return (element < 3) ? 6'b000111 : 6'b111000;
      default: return 6'b1 << element;
    endcase
  endfunction

  function automatic int count_ones6(logic [5:0] mask);
    int ones;
    ones = 0;
    for (int i = 0; i < 6; i++) ones += int'(mask[i]);
    return ones;
  endfunction

  typedef struct packed {
    logic valid;
    logic [3:0] op;
    logic [4:0] shift;
    logic round_en;
    logic [31:0] product;
    logic [15:0] alu;
    logic [15:0] b_value;
  } stage_t;

  class wight_array_model;

    int num_contexts;

    // Configuration and control
    context_part_t parts[NUM_TILES][MAX_CONTEXTS][3];
    int active_context;
    logic [47:0] demotion;
    logic [3:0] threshold;

    // Data path
    link_word_t op_a[NUM_TILES][NUM_ELEMENTS];
    link_word_t op_b[NUM_TILES][NUM_ELEMENTS];
    link_word_t forward[NUM_TILES][NUM_ELEMENTS];
    stage_t stage[NUM_TILES][NUM_ELEMENTS];
    logic [39:0] accumulator[NUM_TILES][NUM_ELEMENTS];
    link_word_t result[NUM_TILES][NUM_ELEMENTS];
    link_word_t port_in[NUM_TILES][4];
    link_word_t port_out[NUM_TILES][4];

    // Tracker and health table
    logic [47:0][3:0] element_count;
    logic [23:0][3:0] pair_count;
    logic [47:0] strikes;

    // Accumulator repairs: steps left, and the elements named by the clear that began each
    int repair_steps[48];
    logic [5:0] repair_named[48];

    // Packet events
    int unsigned steps_run;
    int unsigned mismatch_steps[NUM_TILES];
    int unsigned pair_mismatch_steps[24];
    int unsigned outvote_steps[48];
    int first_mismatch_step;
    int unsigned returned_count[NUM_LANES];
    logic [15:0] returned_words[NUM_LANES][$];
    bit timed_out;

    // Last step
    logic [NUM_LANES-1:0] lane_valid;
    logic [NUM_LANES-1:0][15:0] lane_data;
    logic [5:0] step_outvoted[NUM_TILES];
    logic step_mismatch[NUM_TILES];
    logic [2:0] step_pair_mismatch[NUM_TILES];
    logic [5:0] step_repaired[NUM_TILES];

    function new(int contexts = 4);
      num_contexts = contexts;
      active_context = 0;
      demotion = '0;
      threshold = '0;
      strikes = '0;
      end_repairs();
      for (int t = 0; t < NUM_TILES; t++)
        for (int c = 0; c < MAX_CONTEXTS; c++)
          for (int p = 0; p < 3; p++) parts[t][c][p] = '0;
      reset_datapath();
      clear_tracker_all();
      clear_events();
    endfunction

    // Configuration

    function void load_part(int tile, int ctx, int part, context_part_t data120);
      if (ctx < 0 || ctx >= num_contexts || part < 0 || part > 2) return;
      parts[tile][ctx][part] = data120;
    endfunction

    function void load_tile_parts(int tile, int ctx, tile_parts_t tile_data);
      for (int p = 0; p < 3; p++) load_part(tile, ctx, p, tile_data[p]);
    endfunction

    function void cfg_write(int tile, logic [6:0] address, logic [31:0] data);
      int ctx;
      int part;
      int beat;
      ctx = int'(address[6:4]);
      part = int'(address[3:2]);
      beat = int'(address[1:0]);
      if (part == 3) begin
        if (beat == int'(COMMAND_TRACKER_CLEAR)) clear_tracker(tile, data[5:0], data[8:6]);
        if (beat == int'(COMMAND_DATAPATH_CLEAR)) begin
          reset_tile_datapath(tile);
          for (int e = 0; e < NUM_ELEMENTS; e++)
            if (repair_steps[6 * tile + e] > 0) repair_steps[6 * tile + e]--;
        end
        return;
      end
      if (ctx >= num_contexts) return;
      if (beat == 3) parts[tile][ctx][part][119:96] = data[23:0];
      else parts[tile][ctx][part][32 * beat +: 32] = data;
    endfunction

    function void set_active(int ctx);
      active_context = ctx;
    endfunction

    function void set_demotion(logic [47:0] mask48);
      demotion = mask48;
    endfunction

    function void set_threshold(logic [3:0] n);
      threshold = n;
    endfunction

    function element_record_t element_of(int tile, int element);
      context_part_t part;
      part = parts[tile][active_context][element / 3];
      return part[36 * (element % 3) +: 36];
    endfunction

    function tile_record_t tile_of(int tile);
      context_part_t part;
      part = parts[tile][active_context][2];
      return part[21:0];
    endfunction

    // Resets

    function void reset_tile_datapath(int tile);
      for (int e = 0; e < NUM_ELEMENTS; e++) begin
        op_a[tile][e] = '0;
        op_b[tile][e] = '0;
        forward[tile][e] = '0;
        stage[tile][e] = '0;
        accumulator[tile][e] = '0;
        result[tile][e] = '0;
      end
      for (int p = 0; p < 4; p++) begin
        port_in[tile][p] = '0;
        port_out[tile][p] = '0;
      end
    endfunction

    function void reset_datapath();
      for (int t = 0; t < NUM_TILES; t++) reset_tile_datapath(t);
      lane_valid = '0;
      lane_data = '0;
    endfunction

    // TRACKER_CLEAR. In triplex each named element that has a donor also starts a repair of
    // three steps. Donors are judged before any named element starts, since a named element
    // is never a donor.
    function void clear_tracker(int tile, logic [5:0] elements, logic [2:0] pairs);
      logic [5:0] starting;
      starting = '0;
      for (int e = 0; e < NUM_ELEMENTS; e++)
        if (elements[e]) element_count[6 * tile + e] = '0;
      for (int p = 0; p < 3; p++)
        if (pairs[p]) pair_count[3 * tile + p] = '0;
      if (record_mode(tile_of(tile)) != SETS_TRIPLEX) return;
      for (int e = 0; e < NUM_ELEMENTS; e++)
        if (elements[e] && donor_of(tile, e, elements) >= 0) starting[e] = 1'b1;
      for (int e = 0; e < NUM_ELEMENTS; e++) begin
        if (!starting[e]) continue;
        repair_steps[6 * tile + e] = 3;
        repair_named[6 * tile + e] = elements;
      end
    endfunction

    // The lower partner in the element's triplex set that is healthy, not named with it and
    // not in a repair of its own, else the other one, else -1
    function int donor_of(int tile, int element, logic [5:0] named);
      int first;
      first = 3 * (element / 3);
      for (int p = first; p < first + 3; p++) begin
        if (p == element || named[p] || demotion[6 * tile + p]) continue;
        if (repair_steps[6 * tile + p] != 0) continue;
        return p;
      end
      return -1;
    endfunction

    function void end_repairs();
      for (int i = 0; i < 48; i++) begin
        repair_steps[i] = 0;
        repair_named[i] = '0;
      end
    endfunction

    function void clear_tracker_all();
      element_count = '0;
      pair_count = '0;
    endfunction

    function void health_clear();
      demotion = '0;
      strikes = '0;
    endfunction

    function void clear_events();
      steps_run = 0;
      first_mismatch_step = -1;
      timed_out = 0;
      for (int t = 0; t < NUM_TILES; t++) mismatch_steps[t] = 0;
      for (int p = 0; p < 24; p++) pair_mismatch_steps[p] = 0;
      for (int i = 0; i < 48; i++) outvote_steps[i] = 0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        returned_count[lane] = 0;
        returned_words[lane].delete();
      end
    endfunction

    // Voter

    function link_word_t source_word(int tile, logic [3:0] select);
      if (select >= SOURCE_NORTH) return port_in[tile][int'(select) - 12];
      if (select >= SOURCE_FORWARD) return forward[tile][int'(select) - 6];
      return result[tile][int'(select)];
    endfunction

    function link_word_t vote(int tile, logic [3:0] select, logic [1:0] mode, logic [5:0] demoted);
      int element;
      logic [5:0] members;
      logic [5:0] healthy;
      link_word_t words[NUM_ELEMENTS];
      link_word_t majority;
      link_word_t chosen;
      logic checked;
      int first;
      int second;
      int third;
      int differing;
      int odd;

      if (select >= SOURCE_NORTH || mode == SETS_SIMPLEX) return source_word(tile, select);

      element = int'(select) % 6;
      members = set_members(mode, element);
      healthy = members & ~demoted;
      for (int e = 0; e < NUM_ELEMENTS; e++)
        words[e] = (select >= SOURCE_FORWARD) ? forward[tile][e] : result[tile][e];

      first = -1;
      second = -1;
      third = -1;
      for (int e = 0; e < NUM_ELEMENTS; e++) begin
        if (!healthy[e]) continue;
        if (first < 0) first = e;
        else if (second < 0) second = e;
        else third = e;
      end

      case (count_ones6(healthy))
        0: return words[element];
        1: return words[first];
        2: begin
          chosen = words[first];
          checked = words[first][16] | words[second][16];
          if (checked && words[first] != words[second]) begin
            step_mismatch[tile] = 1;
            if (mode == SETS_DUPLEX) step_pair_mismatch[tile][first / 2] = 1'b1;
          end
          return chosen;
        end
        default: begin
          majority = (words[first] & words[second]) | (words[first] & words[third]) |
                     (words[second] & words[third]);
          checked = words[first][16] | words[second][16] | words[third][16];
          differing = 0;
          odd = -1;
          if (words[first] != majority) begin differing++; odd = first; end
          if (words[second] != majority) begin differing++; odd = second; end
          if (words[third] != majority) begin differing++; odd = third; end
          if (checked && differing == 1) step_outvoted[tile][odd] = 1'b1;
          if (checked && differing > 1) step_mismatch[tile] = 1;
          return majority;
        end
      endcase
    endfunction

    // Element stages

    function stage_t first_stage(link_word_t a, link_word_t b, element_record_t record);
      stage_t next;
      longint a_value;
      longint b_value;
      longint coef;
      logic [3:0] op;

      op = record_op(record);
      a_value = longint'(signed'(a[15:0]));
      b_value = longint'(signed'(b[15:0]));
      coef = longint'(record_coef(record));

      next = '0;
      next.valid = a[16] && op != OPCODE_NOP && op <= OPCODE_MUL;
      next.op = op;
      next.shift = record_shift(record);
      next.round_en = record_round(record);
      next.b_value = b[15:0];

      case (op)
        OPCODE_PASS: next.alu = a[15:0];
        OPCODE_ADD: next.alu = a[15:0] + b[15:0];
        OPCODE_SUB: next.alu = a[15:0] - b[15:0];
        OPCODE_AND: next.alu = a[15:0] & b[15:0];
        OPCODE_OR: next.alu = a[15:0] | b[15:0];
        OPCODE_XOR: next.alu = a[15:0] ^ b[15:0];
        OPCODE_MAX: next.alu = (a_value >= b_value) ? a[15:0] : b[15:0];
        OPCODE_MIN: next.alu = (a_value <= b_value) ? a[15:0] : b[15:0];
        OPCODE_MULADD, OPCODE_MULACC: next.product = 32'(a_value * coef);
        OPCODE_MUL: next.product = 32'(a_value * b_value);
        default: next.alu = '0;
      endcase
      return next;
    endfunction

    function void second_stage(stage_t current, logic [39:0] acc, output link_word_t word,
                               output logic [39:0] acc_next);
      longint product;
      longint sum;
      longint rnd;
      logic [15:0] data;

      product = longint'(signed'(current.product));
      rnd = rounding(current.shift, current.round_en);
      acc_next = '0;
      data = '0;

      case (current.op)
        OPCODE_PASS, OPCODE_ADD, OPCODE_SUB, OPCODE_AND, OPCODE_OR, OPCODE_XOR,
        OPCODE_MAX, OPCODE_MIN:
          data = current.alu;
        OPCODE_MULADD: begin
          sum = (longint'(signed'(current.b_value)) << current.shift) + product + rnd;
          data = saturate16(wrap40(sum) >>> current.shift);
        end
        OPCODE_MULACC: begin
          sum = wrap40(longint'(signed'(acc)) + product);
          if (current.valid) acc_next = sum[39:0];
          data = saturate16(wrap40(sum + rnd) >>> current.shift);
        end
        OPCODE_MUL: begin
          sum = product + rnd;
          data = saturate16(wrap40(sum) >>> current.shift);
        end
        default: data = '0;
      endcase
      word = {current.valid, data};
    endfunction

    // One adv step

    function void step(logic [63:0] beat, bit beat_valid);
      link_word_t next_op_a[NUM_TILES][NUM_ELEMENTS];
      link_word_t next_op_b[NUM_TILES][NUM_ELEMENTS];
      link_word_t next_forward[NUM_TILES][NUM_ELEMENTS];
      stage_t next_stage[NUM_TILES][NUM_ELEMENTS];
      logic [39:0] next_accumulator[NUM_TILES][NUM_ELEMENTS];
      link_word_t next_result[NUM_TILES][NUM_ELEMENTS];
      link_word_t next_port_in[NUM_TILES][4];
      link_word_t next_port_out[NUM_TILES][4];
      element_record_t record;
      tile_record_t trec;
      logic [1:0] mode;
      logic [5:0] demoted;
      link_word_t voted;
      int donor;
      int column;
      int row;

      for (int t = 0; t < NUM_TILES; t++) begin
        step_outvoted[t] = '0;
        step_mismatch[t] = 0;
        step_pair_mismatch[t] = '0;
      end

      // Switch, voters and registers
      for (int t = 0; t < NUM_TILES; t++) begin
        trec = tile_of(t);
        mode = record_mode(trec);
        demoted = demotion[6 * t +: 6];

        for (int e = 0; e < NUM_ELEMENTS; e++) begin
          record = element_of(t, e);
          next_op_a[t][e] = vote(t, record_sel_a(record), mode, demoted);
          voted = vote(t, record_sel_b(record), mode, demoted);
          next_op_b[t][e] = record_b_zero(record) ? '0 : voted;
          next_forward[t][e] = op_a[t][e];
          next_stage[t][e] = first_stage(op_a[t][e], op_b[t][e], record);
          second_stage(stage[t][e], accumulator[t][e], next_result[t][e],
                       next_accumulator[t][e]);
        end

        // A donor is never in a repair, so its next value is its own
        step_repaired[t] = '0;
        for (int e = 0; e < NUM_ELEMENTS; e++) begin
          if (repair_steps[6 * t + e] == 0) continue;
          donor = donor_of(t, e, repair_named[6 * t + e]);
          if (donor < 0) continue;
          next_accumulator[t][e] = next_accumulator[t][donor];
          step_repaired[t][e] = 1'b1;
        end

        for (int p = 0; p < 4; p++) begin
          voted = vote(t, record_port_select(trec, p), mode, demoted);
          next_port_out[t][p] = record_port_enable(trec, p) ? voted : '0;
        end
      end

      // Links and the strip
      for (int t = 0; t < NUM_TILES; t++) begin
        column = t / 2;
        row = t % 2;
        next_port_in[t][PORT_NORTH] = (row == 0) ? port_out[t + 1][PORT_SOUTH] : '0;
        if (row == 1) next_port_in[t][PORT_SOUTH] = port_out[t - 1][PORT_NORTH];
        else if (beat_valid) next_port_in[t][PORT_SOUTH] = {1'b1, beat[16 * column +: 16]};
        else next_port_in[t][PORT_SOUTH] = '0;
        next_port_in[t][PORT_EAST] = (column < 3) ? port_out[t + 2][PORT_WEST] : '0;
        next_port_in[t][PORT_WEST] = (column > 0) ? port_out[t - 2][PORT_EAST] : '0;
      end

      // Commit
      op_a = next_op_a;
      op_b = next_op_b;
      forward = next_forward;
      stage = next_stage;
      accumulator = next_accumulator;
      result = next_result;
      port_in = next_port_in;
      port_out = next_port_out;

      // Tracker
      for (int t = 0; t < NUM_TILES; t++) begin
        if (step_mismatch[t]) begin
          mismatch_steps[t]++;
          if (first_mismatch_step < 0) first_mismatch_step = int'(steps_run);
        end
        for (int e = 0; e < NUM_ELEMENTS; e++) begin
          if (step_outvoted[t][e]) begin
            outvote_steps[6 * t + e]++;
            if (!step_repaired[t][e])
              element_count[6 * t + e] = saturating_add(element_count[6 * t + e], 1);
          end
          if (repair_steps[6 * t + e] > 0) repair_steps[6 * t + e]--;
        end
        for (int p = 0; p < 3; p++) begin
          if (step_pair_mismatch[t][p]) begin
            pair_mismatch_steps[3 * t + p]++;
            pair_count[3 * t + p] = saturating_add(pair_count[3 * t + p], 1);
          end
        end
      end

      // Returned lanes
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_valid[lane] = port_out[2 * lane][PORT_SOUTH][16];
        lane_data[lane] = port_out[2 * lane][PORT_SOUTH][15:0];
        if (lane_valid[lane]) begin
          returned_count[lane]++;
          returned_words[lane].push_back(lane_data[lane]);
        end
      end
      steps_run++;
    endfunction

    // A packet starts from the flushed state and ends when every lane has returned one
    // word per beat. A configuration that never returns gives up after flush_limit steps.
    function void run_packet(input logic [63:0] beats[$], output logic [63:0] results[$],
                             input int flush_limit = 1024);
      bit done;
      int flushed;
      logic [63:0] assembled;

      reset_datapath();
      clear_events();

      foreach (beats[k]) step(beats[k], 1'b1);

      flushed = 0;
      done = 0;
      while (!done) begin
        done = 1;
        for (int lane = 0; lane < NUM_LANES; lane++)
          if (returned_count[lane] < beats.size()) done = 0;
        if (done) break;
        if (flushed >= flush_limit) begin
          timed_out = 1;
          break;
        end
        step('0, 1'b0);
        flushed++;
      end

      results.delete();
      foreach (beats[k]) begin
        for (int lane = 0; lane < NUM_LANES; lane++)
          assembled[16 * lane +: 16] = (k < returned_words[lane].size()) ?
                                       returned_words[lane][k] : 16'h0000;
        results.push_back(assembled);
      end
    endfunction

    // Status

    function logic [47:0] demote_request_mask();
      return demote_requests(element_count, threshold);
    endfunction

    function logic [23:0] pair_alarm_mask();
      return pair_alarms(pair_count, threshold);
    endfunction

    function void set_status(int tile, output bit lost, output bit unchecked);
      tile_record_t trec;
      logic [1:0] mode;
      logic [5:0] healthy;
      int members;
      lost = 0;
      unchecked = 0;
      trec = tile_of(tile);
      mode = record_mode(trec);
      for (int e = 0; e < NUM_ELEMENTS; e++) begin
        if (!record_en(element_of(tile, e))) continue;
        healthy = set_members(mode, e) & ~demotion[6 * tile +: 6];
        members = count_ones6(healthy);
        if (members == 0) lost = 1;
        if (mode != SETS_SIMPLEX && members == 1) unchecked = 1;
      end
    endfunction

    function logic [7:0] set_lost_mask();
      logic [7:0] mask;
      bit lost;
      bit unchecked;
      for (int t = 0; t < NUM_TILES; t++) begin
        set_status(t, lost, unchecked);
        mask[t] = lost;
      end
      return mask;
    endfunction

    function logic [7:0] unchecked_mask();
      logic [7:0] mask;
      bit lost;
      bit unchecked;
      for (int t = 0; t < NUM_TILES; t++) begin
        set_status(t, lost, unchecked);
        mask[t] = unchecked;
      end
      return mask;
    endfunction

    // Acts once on every standing request, in ascending element order. A first strike asks
    // for a reload of the tile's active context and sends the TRACKER_CLEAR that ends it,
    // which in triplex also repairs the element. The caller writes the reloaded records
    // before the next step. A second strike demotes the element.
    function void apply_strikes(output logic [7:0] reload_tiles, output logic [47:0] demoted_now);
      logic [47:0] requests;
      strike_action_t action;
      requests = demote_request_mask();
      reload_tiles = '0;
      demoted_now = '0;
      for (int i = 0; i < 48; i++) begin
        action = strike_action(requests[i], strikes[i], demotion[i]);
        if (action == STRIKE_RELOAD) begin
          strikes[i] = 1'b1;
          reload_tiles[i / 6] = 1'b1;
          clear_tracker(i / 6, 6'b1 << (i % 6), 3'b000);
        end else if (action == STRIKE_DEMOTE) begin
          demotion[i] = 1'b1;
          demoted_now[i] = 1'b1;
        end
      end
    endfunction

    function string summary();
      string text;
      text = $sformatf("steps %0d returned %0d/%0d/%0d/%0d", steps_run, returned_count[0],
                       returned_count[1], returned_count[2], returned_count[3]);
      for (int t = 0; t < NUM_TILES; t++)
        if (mismatch_steps[t] != 0)
          text = {text, $sformatf(" tile%0d:mismatch=%0d", t, mismatch_steps[t])};
      for (int i = 0; i < 48; i++)
        if (outvote_steps[i] != 0)
          text = {text, $sformatf(" element%0d:outvote=%0d", i, outvote_steps[i])};
      if (timed_out) text = {text, " timed-out"};
      return text;
    endfunction

  endclass

endpackage
