// Self-test of the reference model
// Run with +inject_bad=1 to corrupt one expected FIR word, which must end in one failed check.

module model_selftest;
  import wight_model_pkg::*;

  int passed = 0;
  int failed = 0;
  bit inject_bad = 0;
  int seed = 1;

  function automatic void check(string name, bit ok, string detail = "");
    if (ok) begin
      passed++;
      $display("ok    %s", name);
    end else begin
      failed++;
      $display("FAIL  %s %s", name, detail);
    end
  endfunction

  // Stimulus

  // A limit of 32768 or more gives the full 16-bit range.
  function automatic sample_t random_sample(int limit, bit nonzero = 0);
    int value;
    if (limit >= 32768) return sample_t'($urandom_range(65535, 0));
    do begin
      value = int'($urandom_range(2 * limit, 0)) - limit;
    end while (nonzero && value == 0);
    return sample_t'(value);
  endfunction

  function automatic sample_queue_t random_samples(int count, int limit, bit nonzero = 0);
    sample_queue_t samples;
    repeat (count) samples.push_back(random_sample(limit, nonzero));
    return samples;
  endfunction

  function automatic beat_queue_t lane_beats(sample_queue_t lanes[NUM_LANES]);
    beat_queue_t beats;
    logic [63:0] beat;
    for (int k = 0; k < lanes[0].size(); k++) begin
      for (int lane = 0; lane < NUM_LANES; lane++) beat[16 * lane +: 16] = lanes[lane][k];
      beats.push_back(beat);
    end
    return beats;
  endfunction

  function automatic string first_difference(beat_queue_t results, sample_queue_t expected,
                                             int lane);
    if (results.size() != expected.size())
      return $sformatf("lane %0d: %0d results, %0d expected", lane, results.size(),
                       expected.size());
    foreach (expected[k])
      if (results[k][16 * lane +: 16] != expected[k])
        return $sformatf("lane %0d beat %0d: got %h, expected %h", lane, k,
                         results[k][16 * lane +: 16], expected[k]);
    return "";
  endfunction

  function automatic int unsigned total_events(wight_array_model model);
    int unsigned total;
    total = 0;
    for (int t = 0; t < NUM_TILES; t++) total += model.mismatch_steps[t];
    for (int i = 0; i < 48; i++) total += model.outvote_steps[i];
    return total;
  endfunction

  // Encoders

  task automatic test_encoders();
    wight_array_model model;
    context_part_t part;
    logic [6:0] address;

    check("element record fields",
          elem_record(OPCODE_MULADD, -16'sd2, 5'd15, 1'b1, SOURCE_SOUTH, 4'd3, 1'b0, 1'b1)
          == 36'h8_faff_ffe9);
    check("tile record fields",
          tile_record(SETS_TRIPLEX, 4'd3, 1'b1, 4'd10, 1'b0, 4'd12, 1'b1, 4'd15, 1'b1)
          == 22'h3f_c54e);
    check("context part layout",
          context_part(36'h1, 36'h2, 36'h3) == {12'h0, 36'h3, 36'h2, 36'h1} &&
          tile_part(22'h2a_aaaa) == {98'h0, 22'h2a_aaaa});
    check("SRAM and cfg addresses",
          sram_context_address(1, 3, 2) == 8'd46 && sram_context_address(0, 7, 0) == 8'd28 &&
          cfg_address(5, 2, 3) == 7'h5b);

    // cfg beats rebuild a part, and part 3 beat 0 clears tracker counts
    model = new();
    part = {24'habcdef, 32'h01234567, 32'h89abcdef, 32'h76543210};
    for (int beat = 0; beat < 4; beat++) begin
      address = cfg_address(2, 1, beat);
      model.cfg_write(3, address, cfg_beat(part, beat) | ((beat == 3) ? 32'hff00_0000 : 0));
    end
    model.element_count[19] = 4'd9;
    model.pair_count[10] = 4'd3;
    model.cfg_write(3, cfg_address(0, 3, 0), 32'h0000_0082);
    check("cfg port writes and tracker clear",
          model.parts[3][2][1] == part && model.element_count[19] == 0 &&
          model.pair_count[10] == 0);
  endtask

  // SEC-DED

  task automatic test_secded();
    context_part_t words[$];
    context_part_t data;
    memory_word_t code;
    bit corrected;
    bit uncorrectable;
    bit ok;
    int first;
    int second;

    secded_decode('0, data, corrected, uncorrectable);
    check("zero word decodes clean", data == 0 && !corrected && !uncorrectable &&
          secded_encode('0) == '0);

    check("check bits of single data bits",
          secded_encode(120'h1) == 128'h8300_0000_0000_0000_0000_0000_0000_0001 &&
          secded_encode(120'h1 << 119) == 128'h7f80_0000_0000_0000_0000_0000_0000_0000 &&
          secded_encode(120'h12_3456_789a_bcde_f012_3456_789a_bcde) ==
          128'h1b12_3456_789a_bcde_f012_3456_789a_bcde);

    words.push_back('1);
    for (int i = 0; i < 5; i++) begin
      data = 120'({$urandom(), $urandom(), $urandom(), $urandom()});
      words.push_back(data);
    end

    ok = 1;
    foreach (words[w]) begin
      secded_decode(secded_encode(words[w]), data, corrected, uncorrectable);
      if (data != words[w] || corrected || uncorrectable) ok = 0;
    end
    check("encoded words decode clean", ok);

    ok = 1;
    foreach (words[w]) begin
      for (int bit_index = 0; bit_index < 128; bit_index++) begin
        code = secded_encode(words[w]);
        code[bit_index] = ~code[bit_index];
        secded_decode(code, data, corrected, uncorrectable);
        if (data != words[w] || !corrected || uncorrectable) ok = 0;
      end
    end
    check("every single-bit error corrected", ok);

    // All pairs for the first word, a random sample for the rest
    ok = 1;
    foreach (words[w]) begin
      for (first = 0; first < 128; first++) begin
        for (second = first + 1; second < 128; second++) begin
          if (w != 0 && $urandom_range(15, 0) != 0) continue;
          code = secded_encode(words[w]);
          code[first] = ~code[first];
          code[second] = ~code[second];
          secded_decode(code, data, corrected, uncorrectable);
          if (corrected || !uncorrectable) ok = 0;
        end
      end
    end
    check("double-bit errors flagged uncorrectable", ok);
  endtask

  // Element operations, through E0 (PASS) and E1 of each bottom tile straight back to the
  // lane, so E1 sees A = x[n] and B = x[n-1].

  function automatic sample_t expected_operation(logic [3:0] op, sample_t a, sample_t b,
                                                 sample_t coef, int shift, bit round_en,
                                                 ref longint sum);
    longint product;
    longint rnd;
    longint value;
    rnd = (round_en && shift != 0) ? (longint'(1) << (shift - 1)) : 0;
    case (op)
      OPCODE_PASS: return a;
      OPCODE_ADD: return a + b;
      OPCODE_SUB: return a - b;
      OPCODE_AND: return a & b;
      OPCODE_OR: return a | b;
      OPCODE_XOR: return a ^ b;
      OPCODE_MAX: return (a > b) ? a : b;
      OPCODE_MIN: return (a < b) ? a : b;
      OPCODE_MULADD: value = ((longint'(b) * (longint'(1) << shift)) + longint'(a) * coef + rnd);
      OPCODE_MULACC: begin
        sum += longint'(a) * coef;
        value = sum + rnd;
      end
      default: begin
        product = longint'(a) * longint'(b);
        value = product + rnd;
      end
    endcase
    value = value >>> shift;
    if (value > 32767) return 16'sh7fff;
    if (value < -32768) return -16'sh8000;
    return sample_t'(value);
  endfunction

  task automatic test_operations();
    wight_array_model model;
    logic [3:0] operations[$];
    sample_queue_t lanes[NUM_LANES];
    beat_queue_t beats;
    beat_queue_t results;
    sample_queue_t expected;
    sample_t coef;
    longint sum;
    int shift;
    bit round_en;
    string detail;
    tile_parts_t parts;

    operations = '{OPCODE_PASS, OPCODE_ADD, OPCODE_SUB, OPCODE_AND, OPCODE_OR, OPCODE_XOR,
                   OPCODE_MAX, OPCODE_MIN, OPCODE_MULADD, OPCODE_MULACC, OPCODE_MUL};
    foreach (operations[i]) begin
      coef = random_sample(32768);
      shift = (operations[i] == OPCODE_MULACC) ? 20 : int'($urandom_range(16, 0));
      round_en = 1'($urandom_range(1, 0));
      model = new();
      parts[0] = context_part(
          elem_record(OPCODE_PASS, 16'sd0, 5'd0, 1'b0, SOURCE_SOUTH, SOURCE_SOUTH, 1'b1, 1'b1),
          elem_record(operations[i], coef, 5'(shift), round_en, forward_source(0),
                      result_source(0), 1'b0, 1'b1),
          '0);
      parts[1] = '0;
      parts[2] = tile_part(tile_record(SETS_SIMPLEX, SOURCE_SOUTH, 1'b0, SOURCE_SOUTH, 1'b0,
                                       result_source(1), 1'b1, SOURCE_SOUTH, 1'b0));
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lanes[lane] = random_samples(24, 32768);
        model.load_tile_parts(tile_index(lane, 0), 0, parts);
      end
      beats = lane_beats(lanes);
      model.run_packet(beats, results);

      detail = "";
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        expected.delete();
        sum = 0;
        for (int n = 0; n < lanes[lane].size(); n++)
          expected.push_back(expected_operation(operations[i], lanes[lane][n],
                                                (n > 0) ? lanes[lane][n - 1] : 16'sd0, coef,
                                                shift, round_en, sum));
        if (detail == "") detail = first_difference(results, expected, lane);
      end
      check($sformatf("operation %0d on random operands", operations[i]),
            detail == "" && !model.timed_out, detail);
    end

    // A gap of invalid slots restarts the MULACC sum
    coef = random_sample(32768);
    parts[0] = context_part(
        elem_record(OPCODE_PASS, 16'sd0, 5'd0, 1'b0, SOURCE_SOUTH, SOURCE_SOUTH, 1'b1, 1'b1),
        elem_record(OPCODE_MULACC, coef, 5'd18, 1'b1, forward_source(0), result_source(0),
                    1'b0, 1'b1),
        '0);
    model = new();
    model.load_tile_parts(0, 0, parts);
    lanes[0] = random_samples(10, 32768);
    expected.delete();
    sum = 0;
    for (int n = 0; n < 10; n++) begin
      if (n == 5) begin
        sum = 0;
        repeat (3) model.step('0, 1'b0);
      end
      model.step({48'h0, lanes[0][n]}, 1'b1);
      expected.push_back(expected_operation(OPCODE_MULACC, lanes[0][n], 16'sd0, coef, 18, 1'b1,
                                            sum));
    end
    repeat (16) model.step('0, 1'b0);
    detail = (model.returned_words[0].size() == 10) ? "" : "missing words";
    foreach (expected[n])
      if (detail == "" && model.returned_words[0][n] != expected[n])
        detail = $sformatf("word %0d: got %h, expected %h", n, model.returned_words[0][n],
                           expected[n]);
    check("MULACC restarts after invalid slots", detail == "", detail);

    model = new();
    parts[0][39:36] = OPCODE_NOP;
    model.load_tile_parts(0, 0, parts);
    model.run_packet(beats, results, 64);
    check("NOP returns no valid word", model.returned_count[0] == 0 && model.timed_out);
  endtask

  // FIR workload in both tiles of every column

  task automatic test_fir(logic [1:0] mode, int ctx, int shift, bit round_en, int sample_limit,
                          int coef_limit, int count);
    wight_array_model model;
    sample_queue_t bottom[NUM_LANES];
    sample_queue_t top[NUM_LANES];
    sample_queue_t lanes[NUM_LANES];
    sample_queue_t middle[NUM_LANES];
    sample_queue_t expected[NUM_LANES];
    beat_queue_t beats;
    beat_queue_t results;
    beat_queue_t repeated;
    string detail;
    string name;
    int saturated;
    int taps;

    case (mode)
      SETS_DUPLEX: name = "duplex";
      SETS_TRIPLEX: name = "triplex";
      default: name = "simplex";
    endcase
    name = $sformatf("%s FIR shift %0d round %0d", name, shift, round_en);
    taps = taps_per_tile(mode);
    model = new();
    for (int column = 0; column < 4; column++) begin
      bottom[column] = random_samples(taps, coef_limit);
      top[column] = random_samples(taps, coef_limit);
      lanes[column] = random_samples(count, sample_limit);

      // Full-range runs saturate the first result of lane 3 in its bottom tile for sure
      if (column == 3 && sample_limit >= 32768) begin
        bottom[column][taps - 1] = -16'sh8000;
        lanes[column][0] = -16'sh8000;
      end
      middle[column] = fir_direct(lanes[column], bottom[column], 5'(shift), round_en);

      expected[column] = fir_column(lanes[column], bottom[column], top[column], 5'(shift),
                                    round_en);
    end
    if (inject_bad && mode == SETS_SIMPLEX && shift == 15) expected[0][5] ^= 16'sh0001;

    for (int column = 0; column < 4; column++) begin
      model.load_tile_parts(tile_index(column, 0), ctx,
                            fir_parts(mode, 1'b0, bottom[column], 5'(shift), round_en));
      model.load_tile_parts(tile_index(column, 1), ctx,
                            fir_parts(mode, 1'b1, top[column], 5'(shift), round_en));
    end

    model.set_active(ctx);
    beats = lane_beats(lanes);
    model.run_packet(beats, results);

    detail = "";
    saturated = 0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (detail == "") detail = first_difference(results, expected[lane], lane);
      for (int k = 0; k < middle[lane].size(); k++)
        if (middle[lane][k] == 16'sh7fff || middle[lane][k] == -16'sh8000) saturated++;
    end
    check({name, " matches the direct formula"}, detail == "", detail);
    check({name, " raises no event"},
          total_events(model) == 0 && model.set_lost_mask() == 0 &&
          model.unchecked_mask() == 0 && !model.timed_out, model.summary());
    check({name, " latency"}, model.steps_run == count + fir_latency_steps(mode),
          model.summary());
    if (sample_limit >= 32768) check({name, " saturates"}, saturated > 0);

    model.run_packet(beats, repeated);
    check({name, " repeats after a flush"}, repeated == results);
  endtask

  // Faults by coefficient, in tiles (1,0) and (2,0) with non-zero samples small enough that
  // tap 0 never saturates, so a coefficient step of 32 at shift 4 changes every valid result.

  task automatic test_faults();
    wight_array_model model;
    sample_queue_t coefs[8];
    sample_queue_t lanes[NUM_LANES];
    sample_queue_t expected[NUM_LANES];
    beat_queue_t beats;
    beat_queue_t results;
    logic [7:0] reload;
    logic [47:0] demoted_now;
    tile_parts_t parts;
    string detail;
    int count;
    int duplex_tile;
    int triplex_tile;
    int odd;

    count = 20;
    duplex_tile = tile_index(1, 0);
    triplex_tile = tile_index(2, 0);

    // Duplex pair {E0,E1} of tile (1,0) with two coefficients
    model = new();
    model.set_threshold(4'd8);
    for (int t = 0; t < NUM_TILES; t++) begin
      coefs[t] = random_samples(3, 64);
      model.load_tile_parts(t, 1, fir_duplex_parts(t % 2 == 1, coefs[t], 5'd4, 1'b1,
                                                   (t == duplex_tile) ? 1 : -1,
                                                   coefs[t][0] + 16'sd32));
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lanes[lane] = random_samples(count, 2000, 1);
      expected[lane] = fir_column(lanes[lane], coefs[2 * lane], coefs[2 * lane + 1], 5'd4,
                                  1'b1);
    end
    beats = lane_beats(lanes);
    model.set_active(1);
    model.run_packet(beats, results);
    detail = "";
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (detail == "") detail = first_difference(results, expected[lane], lane);
    check("duplex pair mismatches on every valid result",
          model.mismatch_steps[duplex_tile] == count &&
          model.pair_mismatch_steps[3 * duplex_tile] == count &&
          total_events(model) == count && model.first_mismatch_step >= 0, model.summary());
    check("duplex pair counts and alarm",
          model.pair_count[3 * duplex_tile] == 4'd15 &&
          model.pair_alarm_mask() == (24'h1 << (3 * duplex_tile)) &&
          model.demote_request_mask() == 0);
    check("duplex output follows the lower member", detail == "", detail);

    // Triplex with one odd coefficient, in tap 0 (E2) and then in tap 1 (E4)
    for (int i = 0; i < 2; i++) begin
      odd = (i == 0) ? 2 : 4;
      model = new();
      for (int t = 0; t < NUM_TILES; t++) begin
        coefs[t] = random_samples(2, 64);
        model.load_tile_parts(t, 2, fir_triplex_parts(t % 2 == 1, coefs[t], 5'd4, 1'b1,
                                                      (t == triplex_tile) ? odd : -1,
                                                      coefs[t][odd / 3] + 16'sd32));
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lanes[lane] = random_samples(count, 2000, 1);
        expected[lane] = fir_column(lanes[lane], coefs[2 * lane], coefs[2 * lane + 1], 5'd4,
                                    1'b1);
      end
      beats = lane_beats(lanes);
      model.set_active(2);
      model.run_packet(beats, results);
      detail = "";
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (detail == "") detail = first_difference(results, expected[lane], lane);
      check($sformatf("triplex E%0d outvoted once per valid result", odd),
            model.outvote_steps[6 * triplex_tile + odd] == count &&
            total_events(model) == count, model.summary());
      check($sformatf("triplex E%0d output equals the healthy result", odd), detail == "",
            detail);
    end

    // Two strikes on E4 of tile (2,0), then fallback to duplex and simplex
    model.set_threshold(4'd4);
    model.apply_strikes(reload, demoted_now);
    check("first strike reloads and clears",
          reload == (8'h1 << triplex_tile) && demoted_now == 0 &&
          model.element_count[6 * triplex_tile + 4] == 0 && model.demotion == 0);

    model.run_packet(beats, results);
    model.apply_strikes(reload, demoted_now);
    check("second strike demotes",
          reload == 0 && demoted_now == (48'h1 << (6 * triplex_tile + 4)) &&
          model.demotion == demoted_now);

    model.run_packet(beats, results);
    detail = "";
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (detail == "") detail = first_difference(results, expected[lane], lane);
    check("demoted member leaves a checked pair",
          total_events(model) == 0 && detail == "" && model.unchecked_mask() == 0 &&
          model.set_lost_mask() == 0, {model.summary(), " ", detail});

    model.set_demotion(model.demotion | (48'h1 << (6 * triplex_tile + 3)));
    model.run_packet(beats, results);
    detail = "";
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (detail == "") detail = first_difference(results, expected[lane], lane);
    check("one healthy member runs unchecked",
          total_events(model) == 0 && detail == "" &&
          model.unchecked_mask() == (8'h1 << triplex_tile) && model.set_lost_mask() == 0,
          detail);

    model.load_tile_parts(triplex_tile, 3, fir_simplex_parts(1'b0, random_samples(6, 64),
                                                             5'd4, 1'b1));
    model.set_active(3);
    check("simplex context on a demoted element is lost",
          model.set_lost_mask() == (8'h1 << triplex_tile) && model.unchecked_mask() == 0);

    model.health_clear();
    check("health clear", model.set_lost_mask() == 0 && model.strikes == 0);

    // Two odd members of one triplex set, E1 and E2 of tile (2,0)
    model = new();
    for (int t = 0; t < NUM_TILES; t++) begin
      coefs[t] = random_samples(2, 64);
      parts = fir_triplex_parts(t % 2 == 1, coefs[t], 5'd4, 1'b1, (t == triplex_tile) ? 1 : -1,
                                coefs[t][0] + 16'sd32);
      if (t == triplex_tile) parts[0][72 + 4 +: 16] = coefs[t][0] + 16'sd64;
      model.load_tile_parts(t, 0, parts);
    end
    model.run_packet(beats, results);
    check("two odd triplex members mismatch without an outvote",
          model.mismatch_steps[triplex_tile] == count && total_events(model) == count &&
          model.pair_count == 0, model.summary());
  endtask

  // Accumulator repair at a strike, on the set {E3,E4,E5} of tile (0,0) in MULACC at shift 14.
  // Lane 0 carries samples from 1000 to 4000, so a coefficient step of 64 changes every result
  // of E4 and its wrong sum only grows.

  function automatic tile_parts_t accumulate_parts(sample_t coef, int odd_element,
                                                   sample_t odd_coef, logic [1:0] mode);
    tile_parts_t parts;
    element_record_t records[NUM_ELEMENTS];
    for (int e = 0; e < 3; e++) records[e] = '0;
    for (int e = 3; e < NUM_ELEMENTS; e++)
      records[e] = elem_record(OPCODE_MULACC, (e == odd_element) ? odd_coef : coef, 5'd14, 1'b1,
                               SOURCE_SOUTH, SOURCE_SOUTH, 1'b1, 1'b1);
    parts[0] = context_part(records[0], records[1], records[2]);
    parts[1] = context_part(records[3], records[4], records[5]);
    parts[2] = tile_part(tile_record(mode, SOURCE_SOUTH, 1'b0, SOURCE_SOUTH, 1'b0,
                                     result_source(3), 1'b1, SOURCE_SOUTH, 1'b0));
    return parts;
  endfunction

  function automatic void feed(wight_array_model model, sample_queue_t samples, int first,
                               int count);
    for (int n = first; n < first + count; n++) model.step({48'h0, samples[n]}, 1'b1);
  endfunction

  task automatic test_repair();
    wight_array_model model;
    tile_parts_t healthy;
    tile_parts_t odd;
    sample_queue_t samples;
    sample_queue_t expected;
    logic [7:0] reload;
    logic [47:0] demoted_now;
    sample_t coef;
    longint sum;
    int shown;
    string detail;

    coef = random_sample(64);
    healthy = accumulate_parts(coef, -1, 16'sd0, SETS_TRIPLEX);
    odd = accumulate_parts(coef, 4, coef + 16'sd64, SETS_TRIPLEX);
    for (int n = 0; n < 60; n++) samples.push_back(sample_t'($urandom_range(4000, 1000)));
    sum = 0;
    foreach (samples[n])
      expected.push_back(expected_operation(OPCODE_MULACC, samples[n], 16'sd0, coef, 14, 1'b1,
                                            sum));

    // The strike lands after 40 beats of an odd coefficient in E4. In the first case the reload
    // cures it, in the second it brings the odd one back, and in the third the count alone is
    // cleared, as before the repair.
    for (int kind = 0; kind < 3; kind++) begin
      model = new();
      model.set_threshold(4'd3);
      model.load_tile_parts(0, 0, odd);
      feed(model, samples, 0, 40);
      check($sformatf("repair case %0d: E4 outvoted before its strike", kind),
            model.outvote_steps[4] == 36 && model.element_count[4] == 4'd15 &&
            model.demote_request_mask() == 48'h10, model.summary());

      model.load_tile_parts(0, 0, (kind == 1) ? odd : healthy);
      shown = int'(model.outvote_steps[4]);
      if (kind == 2) begin
        model.element_count[4] = '0;
      end else begin
        model.apply_strikes(reload, demoted_now);
        check($sformatf("repair case %0d: strike reloads tile 0 and starts a repair", kind),
              reload == 8'h01 && demoted_now == 0 && model.strikes == 48'h10 &&
              model.element_count[4] == 0 && model.repair_steps[4] == 3 &&
              model.donor_of(0, 4, 6'b010000) == 3);
      end
      feed(model, samples, 40, 10);
      shown = int'(model.outvote_steps[4]) - shown;

      case (kind)
        0: check("repaired upset: two outvotes shown, none counted, sum of the donor",
                 shown == 2 && model.element_count[4] == 0 &&
                 model.accumulator[0][4] == model.accumulator[0][3] &&
                 model.demote_request_mask() == 0,
                 $sformatf("shown %0d count %0d", shown, model.element_count[4]));
        1: check("lasting fault: counted again from the fourth step",
                 shown == 10 && model.element_count[4] == 4'd7 &&
                 model.demote_request_mask() == 48'h10,
                 $sformatf("shown %0d count %0d", shown, model.element_count[4]));
        default: check("without the repair the healthy element counts again",
                       shown == 10 && model.element_count[4] == 4'd10,
                       $sformatf("shown %0d count %0d", shown, model.element_count[4]));
      endcase

      feed(model, samples, 50, 10);
      repeat (8) model.step('0, 1'b0);
      detail = (model.returned_words[0].size() == 60) ? "" : "missing words";
      foreach (expected[n])
        if (detail == "" && model.returned_words[0][n] != expected[n])
          detail = $sformatf("word %0d: got %h, expected %h", n, model.returned_words[0][n],
                             expected[n]);
      check($sformatf("repair case %0d: voted words follow the healthy sum", kind), detail == "",
            detail);
      if (kind == 1) begin
        model.apply_strikes(reload, demoted_now);
        check("lasting fault: second strike demotes", reload == 0 && demoted_now == 48'h10);
      end
    end

    // Donor choice, clears of several members, DATAPATH_CLEAR and duplex
    model = new();
    model.load_tile_parts(0, 0, healthy);
    feed(model, samples, 0, 8);
    model.set_demotion(48'h08);
    model.accumulator[0][3] = 40'h12_3456;
    model.accumulator[0][4] = 40'h65_4321;
    model.cfg_write(0, cfg_address(0, 3, 0), 32'h0000_0010);
    check("donor is the other partner when the lower one is demoted",
          model.repair_steps[4] == 3 && model.donor_of(0, 4, 6'b010000) == 5);
    feed(model, samples, 8, 3);
    check("repair ends after three steps with the donor's sum",
          model.repair_steps[4] == 0 && model.accumulator[0][4] == model.accumulator[0][5] &&
          model.accumulator[0][3] != model.accumulator[0][5]);

    model.set_demotion('0);
    model.cfg_write(0, cfg_address(0, 3, 0), 32'h0000_0030);
    check("two members named repair from the third",
          model.repair_steps[4] == 3 && model.repair_steps[5] == 3 &&
          model.donor_of(0, 4, 6'b110000) == 3 && model.donor_of(0, 5, 6'b110000) == 3);
    feed(model, samples, 11, 1);
    model.cfg_write(0, cfg_address(0, 3, 1), 32'h0);
    feed(model, samples, 12, 1);
    check("DATAPATH_CLEAR takes one repair step",
          model.repair_steps[4] == 0 && model.repair_steps[5] == 0 &&
          model.accumulator[0][4] == model.accumulator[0][3]);

    model.cfg_write(0, cfg_address(0, 3, 0), 32'h0000_0038);
    check("a clear of the whole set repairs none",
          model.repair_steps[3] == 0 && model.repair_steps[4] == 0 && model.repair_steps[5] == 0);

    model.load_tile_parts(0, 0, accumulate_parts(coef, -1, 16'sd0, SETS_DUPLEX));
    model.cfg_write(0, cfg_address(0, 3, 0), 32'h0000_0010);
    check("a clear in duplex repairs nothing", model.repair_steps[4] == 0);
  endtask

  task automatic test_rates();
    check("macs per cycle by mode",
          macs_per_cycle(SETS_SIMPLEX, 100, 100) == 48.0 &&
          macs_per_cycle(SETS_DUPLEX, 100, 100) == 24.0 &&
          macs_per_cycle(SETS_TRIPLEX, 100, 100) == 16.0 &&
          macs_per_cycle(SETS_SIMPLEX, 50, 100) == 24.0);
    check("strike rule",
          strike_action(0, 0, 0) == STRIKE_NONE && strike_action(1, 0, 0) == STRIKE_RELOAD &&
          strike_action(1, 1, 0) == STRIKE_DEMOTE && strike_action(1, 1, 1) == STRIKE_NONE);
    check("demotion requests by threshold",
          tile_demote_requests({4'd15, 4'd3, 4'd4, 4'd0, 4'd5, 4'd4}, 4'd4) == 6'b101011 &&
          tile_demote_requests({4'd15, 4'd3, 4'd4, 4'd0, 4'd5, 4'd4}, 4'd0) == 6'b000000);
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) $display("seed %0d", seed);
    void'($value$plusargs("inject_bad=%d", inject_bad));
    void'($urandom(seed));

    test_encoders();
    test_secded();
    test_operations();
    test_fir(SETS_SIMPLEX, 0, 15, 1'b1, 32768, 32768, 64);
    test_fir(SETS_SIMPLEX, 3, 6, 1'b0, 1000, 200, 64);
    test_fir(SETS_DUPLEX, 1, 15, 1'b1, 32768, 32768, 64);
    test_fir(SETS_DUPLEX, 2, 9, 1'b1, 4000, 400, 64);
    test_fir(SETS_TRIPLEX, 2, 15, 1'b1, 32768, 32768, 64);
    test_fir(SETS_TRIPLEX, 0, 0, 1'b0, 100, 100, 64);
    test_faults();
    test_repair();
    test_rates();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
  end

endmodule
