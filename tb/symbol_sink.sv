`timescale 1ns / 1ps

module symbol_sink (
  input logic       sym_clk,
  input logic [7:0] sym_data,
  input logic       sym_valid,
  input logic       sym_carrier,
  input logic [1:0] sts_lock,
  input logic       sts_irq,
  input logic [3:0] agc_rf,
  input logic [3:0] agc_if
);

  localparam int MAX_SYMBOLS = 40000;
  localparam int EXPECT_WORDS = 65536;
  localparam int MAX_EXCUSES = 16;
  localparam int WINDOW = 48;
  localparam int SEARCH_LOW = -64;
  localparam int SEARCH_HIGH = 2047;
  localparam int SEARCH_SIZE = SEARCH_HIGH - SEARCH_LOW + 1;
  localparam int MAX_REPORTS = 12;

  int errors;
  int reports;
  bit armed;
  int model_reports;
  int excused_run [0:1];
  bit check_timing;

  // received stream, one entry per symbol and carrier
  logic [15:0] received [0:1][0:MAX_SYMBOLS - 1];
  realtime arrival [0:1][0:MAX_SYMBOLS - 1];
  int count [0:1];
  int scene_base [0:1];

  // port protocol
  int beat;
  logic [7:0] first_data;
  logic first_carrier;
  int idle_beats;
  realtime sym_rise;
  realtime core_period;
  int sym_beats;
  int toggles_rf [0:3];
  int toggles_if [0:3];
  int ones_rf [0:3];
  int ones_if [0:3];
  int density_beats;
  logic [3:0] last_rf;
  logic [3:0] last_if;

  // model comparison
  logic [31:0] expect_word [0:EXPECT_WORDS - 1];
  bit have_expect;
  int expect_count [0:1];
  int expect_base [0:1];
  int expect_registers;
  int expect_segments;
  int segment;
  int segment_base [0:1];
  int compared [0:1];
  int mismatches [0:1];
  int skip_first [0:1];
  int skip_last [0:1];
  int skipped [0:1];
  bit require_expect;

  // transmitted-data check
  bit check_data [0:1];
  bit aligned [0:1];
  bit acquired_once [0:1];
  int offset [0:1];
  int rotation [0:1];
  int old_offset [0:1];
  int old_rotation [0:1];
  int pending [0:1];
  int good_run [0:1];
  int data_errors [0:1];
  int excused [0:1];
  int gaps [0:1];
  int last_lost_symbol [0:1];
  byte run_length [0:1][0:SEARCH_SIZE - 1][0:3];
  int excuse_count [0:1];
  int excuse_low [0:1][0:MAX_EXCUSES - 1];
  int excuse_high [0:1][0:MAX_EXCUSES - 1];
  bit excuse_gap [0:1][0:MAX_EXCUSES - 1];
  bit excuse_rotation [0:1][0:MAX_EXCUSES - 1];

  initial begin
    errors = 0;
    reports = 0;
    model_reports = 0;
    check_timing = 1'b1;
    armed = 1'b0;
    core_period = 0.0;
    beat = 0;
    idle_beats = 1;
    sym_rise = 0;
    sym_beats = 0;
    have_expect = 1'b0;
    require_expect = 1'b0;
    segment = 0;
    for (int c = 0; c < 2; c++) begin
      count[c] = 0;
      scene_base[c] = 0;
      segment_base[c] = 0;
      compared[c] = 0;
      mismatches[c] = 0;
      skip_first[c] = 0;
      skip_last[c] = -1;
      skipped[c] = 0;
      check_data[c] = 1'b0;
      excuse_count[c] = 0;
      restart_alignment(c);
      acquired_once[c] = 1'b0;
      data_errors[c] = 0;
      excused[c] = 0;
      gaps[c] = 0;
    end
    for (int a = 0; a < 4; a++) begin
      toggles_rf[a] = 0;
      toggles_if[a] = 0;
    end
    clear_density();
  end

  // ones of each gain output, over the beats since the last clear
  function automatic void clear_density();
    density_beats = 0;
    for (int a = 0; a < 4; a++) begin
      ones_rf[a] = 0;
      ones_if[a] = 0;
    end
  endfunction

  function automatic void model_fail(input string message);
    errors++;
    if (model_reports < 6) $display("BENCH FAIL %s at %0t ns", message, $time);
    if (model_reports == 6) $display("BENCH FAIL further model mismatches suppressed");
    model_reports++;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (reports < MAX_REPORTS) $display("BENCH FAIL %s at %0t ns", message, $time);
    if (reports == MAX_REPORTS) $display("BENCH FAIL further symbol reports suppressed");
    reports++;
  endfunction

  // beats on the forwarded clock, judged once the first chip reset has acted
  always @(posedge sym_clk) if (armed) begin
    sym_rise = $realtime;
    sym_beats++;
    if (sym_valid) begin
      if (idle_beats == 0 && beat == 0) fail("sym_valid without an idle beat between symbols");
      if (beat == 0) begin
        first_data = sym_data;
        first_carrier = sym_carrier;
        beat = 1;
      end else begin
        if (sym_carrier != first_carrier) fail("sym_carrier changed between the I and Q beats");
        take(int'(first_carrier), {first_data, sym_data});
        beat = 0;
      end
      idle_beats = 0;
    end else begin
      if (beat == 1) fail("sym_valid dropped after the I beat");
      beat = 0;
      idle_beats++;
    end
    density_beats++;
    for (int a = 0; a < 4; a++) begin
      if (agc_rf[a] != last_rf[a]) toggles_rf[a]++;
      if (agc_if[a] != last_if[a]) toggles_if[a]++;
      if (agc_rf[a]) ones_rf[a]++;
      if (agc_if[a]) ones_if[a]++;
    end
    last_rf = agc_rf;
    last_if = agc_if;
  end

  // outputs on sym_clk change only one core cycle after the edge that raises sym_clk
  always @(sym_data or sym_valid or sym_carrier or sts_lock or sts_irq or agc_rf or agc_if) begin
    if (check_timing && sym_beats > 2 && core_period > 0.0) begin
      realtime since;
      since = $realtime - sym_rise;
      if (since < core_period - 0.2 || since > core_period + 0.2)
        fail($sformatf("sym_clk-timed output changed %0.3f ns after the rise of sym_clk", since));
    end
  end

  task automatic set_core_period(input realtime period);
    core_period = period;
    armed = 1'b1;
  endtask

  function automatic void restart_alignment(input int c);
    aligned[c] = 1'b0;
    excused_run[c] = 0;
    pending[c] = 0;
    good_run[c] = 0;
    for (int d = 0; d < SEARCH_SIZE; d++)
      for (int r = 0; r < 4; r++) run_length[c][d][r] = 0;
  endfunction

  // a new start after a chip reset: every alignment is found again
  function automatic void forget(input int c);
    restart_alignment(c);
    acquired_once[c] = 1'b0;
  endfunction

  // a new scene: alignments, excused stretches, skips and the report limits start again, and the data
  // check counts received symbols from the scene's first
  function automatic void new_scene();
    reports = 0;
    model_reports = 0;
    for (int c = 0; c < 2; c++) begin
      scene_base[c] = count[c];
      forget(c);
      excuse_count[c] = 0;
      skip_first[c] = 0;
      skip_last[c] = -1;
    end
  endfunction

  function automatic void add_excuse(input int c, input int low, input int high, input bit gap, input bit rotation);
    if (excuse_count[c] < MAX_EXCUSES) begin
      excuse_low[c][excuse_count[c]] = low;
      excuse_high[c][excuse_count[c]] = high;
      excuse_gap[c][excuse_count[c]] = gap;
      excuse_rotation[c][excuse_count[c]] = rotation;
      excuse_count[c]++;
    end
  endfunction

  function automatic int excuse_at(input int c, input int k);
    for (int i = 0; i < excuse_count[c]; i++)
      if (k >= excuse_low[c][i] && k <= excuse_high[c][i]) return i;
    return -1;
  endfunction

  // decision of a received symbol against transmitted symbol k, rotated by r quarter turns
  function automatic bit agrees(input int c, input logic [15:0] value, input int k, input int r);
    logic [1:0] tx;
    int ti;
    int tq;
    int ei;
    int eq;
    int ri;
    int rq;
    if (k < 0 || k >= cdm_tb.u_source.symbol_limit()) return 1'b0;
    tx = cdm_tb.u_source.tx_symbol[c][k];
    ti = tx[0] ? -1 : 1;
    tq = tx[1] ? -1 : 1;
    case (r)
      0: begin ei = ti; eq = tq; end
      1: begin ei = -tq; eq = ti; end
      2: begin ei = -ti; eq = -tq; end
      default: begin ei = tq; eq = -ti; end
    endcase
    ri = value[15] ? -1 : 1;
    rq = value[7] ? -1 : 1;
    return ri == ei && rq == eq;
  endfunction

  function automatic void search(input int c, input int m, input logic [15:0] value);
    for (int d = 0; d < SEARCH_SIZE; d++) begin
      for (int r = 0; r < 4; r++) begin
        if (agrees(c, value, m + d + SEARCH_LOW, r)) begin
          if (run_length[c][d][r] < 127) run_length[c][d][r]++;
        end else begin
          run_length[c][d][r] = 0;
        end
        if (!aligned[c] && run_length[c][d][r] >= WINDOW) begin
          aligned[c] = 1'b1;
          offset[c] = d + SEARCH_LOW;
          rotation[c] = r;
        end
      end
    end
    if (aligned[c]) realigned(c, m);
  endfunction

  function automatic void realigned(input int c, input int m);
    int lost_at;
    int which;
    if (!acquired_once[c]) begin
      acquired_once[c] = 1'b1;
      $display("data carrier %0d: aligned at received symbol %0d to transmitted symbol %0d, rotation %0d",
               c, m, m + offset[c], rotation[c]);
      return;
    end
    lost_at = last_lost_symbol[c] + old_offset[c];
    which = excuse_at(c, lost_at);
    if (offset[c] != old_offset[c]) begin
      if (offset[c] > old_offset[c] && which >= 0 && excuse_gap[c][which]) begin
        gaps[c] += offset[c] - old_offset[c];
        $display("data carrier %0d: %0d symbols skipped near transmitted symbol %0d, as allowed there",
                 c, offset[c] - old_offset[c], lost_at);
      end else begin
        string what;
        what = offset[c] > old_offset[c] ? "symbols lost" : "symbols repeated";
        fail($sformatf("data carrier %0d: stream moved by %0d symbols near transmitted symbol %0d (%s)",
                       c, offset[c] - old_offset[c], lost_at, what));
      end
    end
    if (rotation[c] != old_rotation[c] && !(which >= 0 && excuse_rotation[c][which]))
      fail($sformatf("data carrier %0d: decisions turned by %0d quarter turns near transmitted symbol %0d",
                     c, (rotation[c] - old_rotation[c] + 4) % 4, lost_at));
    if (pending[c] > 0 && which < 0)
      fail($sformatf("data carrier %0d: %0d wrong decisions before the stream was found again near transmitted symbol %0d",
                     c, pending[c], lost_at));
    pending[c] = 0;
    $display("data carrier %0d: found again at received symbol %0d, offset %0d, rotation %0d",
             c, m, offset[c], rotation[c]);
  endfunction

  function automatic void check_decision(input int c, input int m, input logic [15:0] value);
    int k;
    if (!aligned[c]) begin
      search(c, m, value);
      return;
    end
    k = m + offset[c];
    if (agrees(c, value, k, rotation[c])) begin
      good_run[c]++;
      if (good_run[c] >= 16) excused_run[c] = 0;
      if (good_run[c] >= 16 && pending[c] > 0) begin
        fail($sformatf("data carrier %0d: %0d wrong decisions near transmitted symbol %0d", c, pending[c], k));
        data_errors[c] += pending[c];
        pending[c] = 0;
      end
      return;
    end
    if (excuse_at(c, k) >= 0) begin
      int which;
      which = excuse_at(c, k);
      excused[c]++;
      excused_run[c]++;
      good_run[c] = 0;
      if (excused_run[c] >= 32 && excuse_gap[c][which]) begin
        old_offset[c] = offset[c];
        old_rotation[c] = rotation[c];
        last_lost_symbol[c] = m;
        restart_alignment(c);
        excused_run[c] = 0;
      end
      return;
    end
    good_run[c] = 0;
    pending[c]++;
    if (pending[c] >= 4) begin
      old_offset[c] = offset[c];
      old_rotation[c] = rotation[c];
      last_lost_symbol[c] = m;
      restart_alignment(c);
      pending[c] = 4;
    end
  endfunction

  function automatic void take(input int c, input logic [15:0] value);
    int m;
    m = count[c];
    if (m < MAX_SYMBOLS) begin
      received[c][m] = value;
      arrival[c][m] = $realtime;
    end
    count[c]++;

    if (m >= skip_first[c] && m <= skip_last[c]) begin
      skipped[c]++;
    end else if (have_expect && m - segment_base[c] < expect_count[c]) begin
      logic [15:0] want;
      want = symbol_word(c, m - segment_base[c]);
      compared[c]++;
      if (want != value) begin
        mismatches[c]++;
        model_fail($sformatf("model carrier %0d symbol %0d of segment %0d: got I %0d Q %0d, model I %0d Q %0d", c,
                       m - segment_base[c], segment, $signed(value[15:8]), $signed(value[7:0]),
                       $signed(want[15:8]), $signed(want[7:0])));
      end
    end

    if (check_data[c]) check_decision(c, m - scene_base[c], value);
  endfunction

  function automatic logic [15:0] symbol_word(input int c, input int index);
    logic [31:0] word;
    word = expect_word[expect_base[c] + index / 2];
    return index % 2 == 0 ? word[15:0] : word[31:16];
  endfunction

  // the model's output comes in segments, one per stretch that the model runs from its own start
  function automatic void open_segment(input int number);
    int base;
    segment = number;
    base = 8 + expect_registers;
    for (int i = 0; i < number; i++) base += 2 + (int'(expect_word[base]) + 1) / 2 + (int'(expect_word[base + 1]) + 1) / 2;
    expect_count[0] = int'(expect_word[base]);
    expect_count[1] = int'(expect_word[base + 1]);
    expect_base[0] = base + 2;
    expect_base[1] = base + 2 + (expect_count[0] + 1) / 2;
    for (int c = 0; c < 2; c++) segment_base[c] = count[c];
  endfunction

  function automatic void next_segment();
    for (int c = 0; c < 2; c++) begin
      if (have_expect && count[c] - segment_base[c] > expect_count[c])
        fail($sformatf("carrier %0d sent %0d symbols in segment %0d, more than the model's %0d", c,
                       count[c] - segment_base[c], segment, expect_count[c]));
      if (have_expect && count[c] - segment_base[c] < expect_count[c] && segment == expect_segments - 1)
        fail($sformatf("carrier %0d sent %0d symbols in segment %0d, the model sends %0d", c,
                       count[c] - segment_base[c], segment, expect_count[c]));
    end
    if (have_expect && segment + 1 < expect_segments) open_segment(segment + 1);
    else have_expect = 1'b0;
  endfunction

  // received symbols first to last are not compared with the model, which goes on after them
  function automatic void skip_model(input int c, input int first, input int last);
    skip_first[c] = first;
    skip_last[c] = last;
  endfunction

  // stop comparing where the model no longer follows the chip
  function automatic void end_model();
    for (int c = 0; c < 2; c++)
      if (have_expect && expect_count[c] > count[c] - segment_base[c]) expect_count[c] = count[c] - segment_base[c];
  endfunction

  task automatic load_expect(input string name);
    string path;
    for (int i = 0; i < 8; i++) expect_word[i] = 32'h0;
    path = $sformatf("tests/cases/%s_expect.hex", name);
    $readmemh(path, expect_word);
    have_expect = expect_word[0] == 32'hCD5CE0E2;
    if (!have_expect) begin
      if (require_expect) fail($sformatf("no model output in %s", path));
      else $display("note: no model output in %s, symbols are checked against the transmitted data only", path);
      return;
    end
    expect_registers = int'(expect_word[1]);
    expect_segments = int'(expect_word[2]);
    open_segment(0);
    $display("model output: %0d segments, the first with %0d symbols of carrier A and %0d of carrier B, %0d register values",
             expect_segments, expect_count[0], expect_count[1], expect_registers);
  endtask

  // the end of a run: every model symbol arrived, no decision pending
  function automatic void finish_checks(input bit expect_all, input int tail_slots);
    for (int c = 0; c < 2; c++) begin
      if (have_expect && expect_all && count[c] - segment_base[c] > expect_count[c] + tail_slots + 40)
        fail($sformatf("carrier %0d sent %0d symbols in segment %0d, the model %0d, and the %0d slots after the scene and the commit window explain %0d more",
                       c, count[c] - segment_base[c], segment, expect_count[c], tail_slots, tail_slots + 40));
      if (have_expect && expect_all && count[c] - segment_base[c] < expect_count[c])
        fail($sformatf("carrier %0d sent %0d symbols in segment %0d, the model sends %0d", c,
                       count[c] - segment_base[c], segment, expect_count[c]));
      $display("carrier %0d: %0d symbols received, %0d compared with the model, %0d mismatches, %0d not compared", c,
               count[c], compared[c], mismatches[c], skipped[c]);
      if (check_data[c]) judge_data(c);
    end
  endfunction

  function automatic void judge_data(input int c);
    if (!acquired_once[c]) fail($sformatf("data carrier %0d: transmitted data never found in %0d symbols", c, count[c]));
    else if (!aligned[c]) fail($sformatf("data carrier %0d: transmitted data lost and not found again", c));
    if (pending[c] > 0 && aligned[c]) begin
      fail($sformatf("data carrier %0d: %0d wrong decisions at the end", c, pending[c]));
      data_errors[c] += pending[c];
    end
    $display("data carrier %0d: %0d symbols, %0d wrong outside excused stretches, %0d wrong inside, %0d skipped",
             c, count[c], data_errors[c], excused[c], gaps[c]);
  endfunction

  // the data check ends here with its closing judgement, and later symbols are not matched
  function automatic void close_data(input int c);
    if (check_data[c]) judge_data(c);
    check_data[c] = 1'b0;
  endfunction

  function automatic bit model_complete();
    if (!have_expect) return 1'b1;
    for (int c = 0; c < 2; c++)
      if (count[c] - segment_base[c] < expect_count[c]) return 1'b0;
    return 1'b1;
  endfunction

endmodule
