`timescale 1ns / 1ps

module sample_source (
  input  logic       smp_clk,
  output logic [7:0] smp_data,
  output logic       smp_sync
);

  localparam int PULSE_HALF = 1024;
  localparam int COS_SIZE = 1024;
  localparam int SCENE_WORDS = 16384;
  localparam int MAX_SYMBOLS = 40000;
  localparam int HEADER_WORDS = 64;
  localparam int TAIL_SLOTS = 64;
  localparam int MAX_TAIL_SLOTS = 2400;

  localparam int EV_GAIN = 1;
  localparam int EV_DELAY = 2;
  localparam int EV_FREQ = 3;
  localparam int EV_NOISE = 4;

  logic [15:0] pulse_word [0:2 * PULSE_HALF];
  logic [15:0] cos_word [0:COS_SIZE - 1];
  logic [31:0] scene [0:SCENE_WORDS - 1];

  // transmitted symbols, bit 0 for I and bit 1 for Q, 1 meaning -1
  logic [1:0] tx_symbol [0:1][0:MAX_SYMBOLS - 1];

  int scene_slots;
  int event_count;
  longint unsigned checksum;
  logic [31:0] expected_checksum;
  bit loaded;

  longint period [0:1];
  longint position [0:1];
  logic [31:0] phase_step [0:1];
  logic [31:0] phase [0:1];
  longint delay [0:7];
  int gain_i [0:7];
  int gain_q [0:7];
  int ramp_i [0:7];
  int ramp_q [0:7];
  int ramp_left [0:7];
  logic [31:0] noise_state [0:7];
  int noise_level;

  // port state seen by the rest of the bench
  int slot;
  bit running;
  bit sending;
  bit stop_request;
  int next_event;

  logic [7:0] slot_i [0:15];
  logic [7:0] slot_q [0:15];

  logic [31:0] delay_state;

  // smp_sync is left low for these sample times, around a capture restart
  int quiet_first;
  int quiet_last;
  event sync_coming;
  int coming_sample;

  initial begin
    smp_data = 8'h00;
    smp_sync = 1'b0;
    running = 1'b0;
    sending = 1'b0;
    stop_request = 1'b0;
    loaded = 1'b0;
    slot = 0;
    quiet_first = -1;
    quiet_last = -1;
    delay_state = 32'h2545F491;
  end

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int sign12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic longint join64(logic [31:0] low, logic [31:0] high);
    return longint'({high, low});
  endfunction

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  task automatic load(input string name);
    string path;
    logic [31:0] state;
    int symbols;

    for (int i = 0; i < SCENE_WORDS; i++) scene[i] = 32'h0;
    pulse_word[0] = 16'hdead;
    pulse_word[2 * PULSE_HALF] = 16'hdead;
    $readmemh("tests/cases/pulse.hex", pulse_word);
    $readmemh("tests/cases/cosine.hex", cos_word);
    path = $sformatf("tests/cases/%s.hex", name);
    $readmemh(path, scene);
    if (scene[0] != 32'hCD5CE0E1 || pulse_word[0] == 16'hdead || pulse_word[2 * PULSE_HALF] == 16'hdead) begin
      $display("BENCH FAIL cannot read scene %s or the pulse table", path);
      $finish;
    end

    scene_slots = int'(scene[1]);
    expected_checksum = scene[2];
    event_count = int'(scene[3]);
    noise_level = int'(scene[4]);
    for (int c = 0; c < 2; c++) begin
      period[c] = join64(scene[8 + 8 * c], scene[9 + 8 * c]);
      position[c] = join64(scene[10 + 8 * c], scene[11 + 8 * c]);
      phase_step[c] = scene[12 + 8 * c];
      phase[c] = scene[13 + 8 * c];
      state = scene[14 + 8 * c];
      symbols = symbol_limit();
      if (symbols > MAX_SYMBOLS) begin
        $display("BENCH FAIL scene %s is longer than the bench's symbol store", name);
        $finish;
      end
      for (int k = 0; k < symbols; k++) begin
        state = xorshift(state);
        tx_symbol[c][k] = state[1:0];
      end
    end
    for (int s = 0; s < 8; s++) begin
      delay[s] = join64(scene[24 + 5 * s], scene[25 + 5 * s]);
      gain_i[s] = int'(scene[26 + 5 * s]);
      gain_q[s] = int'(scene[27 + 5 * s]);
      noise_state[s] = scene[28 + 5 * s];
      ramp_left[s] = 0;
    end
    next_event = HEADER_WORDS;
    checksum = 0;
    loaded = 1'b1;
  endtask

  function automatic int symbol_limit();
    return scene_slots + MAX_TAIL_SLOTS + 64;
  endfunction

  task automatic apply_events();
    while (next_event < HEADER_WORDS + 4 * event_count && int'(scene[next_event]) == slot) begin
      int code;
      logic [31:0] a;
      logic [31:0] b;
      int s;
      code = int'(scene[next_event + 1]);
      a = scene[next_event + 2];
      b = scene[next_event + 3];
      if (code == EV_GAIN) begin
        s = int'(a[7:0]);
        if (b == 0) begin
          gain_i[s] = sign12(a[19:8]);
          gain_q[s] = sign12(a[31:20]);
          ramp_left[s] = 0;
        end else begin
          ramp_i[s] = sign12(a[19:8]);
          ramp_q[s] = sign12(a[31:20]);
          ramp_left[s] = int'(b);
        end
      end else if (code == EV_DELAY) begin
        delay[int'(a)] = longint'($signed(b)) <<< 16;
      end else if (code == EV_FREQ) begin
        phase_step[int'(a)] = b;
      end else if (code == EV_NOISE) begin
        noise_level = int'(b);
      end
      next_event += 4;
    end

    for (int s = 0; s < 8; s++) begin
      if (ramp_left[s] > 0) begin
        gain_i[s] += (ramp_i[s] - gain_i[s]) / ramp_left[s];
        gain_q[s] += (ramp_q[s] - gain_q[s]) / ramp_left[s];
        ramp_left[s] -= 1;
      end
    end
  endtask

  function automatic longint noise_value(int s);
    logic [31:0] state;
    state = xorshift(noise_state[s]);
    noise_state[s] = state;
    return longint'(state[7:0]) + longint'(state[15:8]) + longint'(state[23:16]) + longint'(state[31:24]) - 510;
  endfunction

  task automatic synthesize(input int n, input int s, output logic [7:0] out_i, output logic [7:0] out_q);
    int c;
    longint base;
    longint centre;
    longint acc_i;
    longint acc_q;
    longint cos_value;
    longint sin_value;
    longint rot_i;
    longint rot_q;
    longint y_i;
    longint y_q;
    longint v_i;
    longint v_q;
    int index;

    c = s / 4;
    base = (longint'(n) <<< 32) - position[c] - delay[s];
    centre = base / period[c];
    if (base < 0 && centre * period[c] != base) centre -= 1;
    acc_i = 0;
    acc_q = 0;
    for (int dk = -10; dk <= 10; dk++) begin
      longint k;
      longint t;
      longint m;
      longint value;
      k = centre + dk;
      t = base - k * period[c];
      m = (t + (longint'(1) <<< 25)) >>> 26;
      if (k >= 0 && k < symbol_limit() && m >= -PULSE_HALF && m <= PULSE_HALF) begin
        value = longint'($signed(pulse_word[int'(m) + PULSE_HALF]));
        acc_i += tx_symbol[c][int'(k)][0] ? -value : value;
        acc_q += tx_symbol[c][int'(k)][1] ? -value : value;
      end
    end

    index = int'(phase[c][31:22]);
    cos_value = longint'($signed(cos_word[index]));
    sin_value = longint'($signed(cos_word[(index - COS_SIZE / 4 + COS_SIZE) % COS_SIZE]));
    rot_i = round_shift(acc_i * cos_value - acc_q * sin_value, 14);
    rot_q = round_shift(acc_i * sin_value + acc_q * cos_value, 14);
    y_i = rot_i * longint'(gain_i[s]) - rot_q * longint'(gain_q[s]);
    y_q = rot_i * longint'(gain_q[s]) + rot_q * longint'(gain_i[s]);
    v_i = round_shift(y_i + noise_value(s) * longint'(noise_level) * 16, 14);
    v_q = round_shift(y_q + noise_value(s) * longint'(noise_level) * 16, 14);
    if (v_i > 127) v_i = 127;
    if (v_i < -128) v_i = -128;
    if (v_q > 127) v_q = 127;
    if (v_q < -128) v_q = -128;
    out_i = v_i[7:0];
    out_q = v_q[7:0];
  endtask

  task automatic compute_slot();
    apply_events();
    for (int half = 0; half < 2; half++) begin
      for (int s = 0; s < 8; s++) begin
        synthesize(2 * slot + half, s, slot_i[8 * half + s], slot_q[8 * half + s]);
        if (slot < scene_slots) checksum = (checksum * 31 + {slot_q[8 * half + s], slot_i[8 * half + s]}) & 64'hFFFF_FFFF;
      end
      for (int c = 0; c < 2; c++) phase[c] += phase_step[c];
    end
  endtask

  // launch 0.1 to 8 ns after the edge; 0 ns is left to timing sign-off, since it races the capture in a zero-delay simulation
  task automatic launch_delay();
    delay_state = xorshift(delay_state);
    #(real'(100 + int'(delay_state % 7901)) / 1000.0);
  endtask

  task automatic send(input logic [7:0] value_i, input logic [7:0] value_q, input logic sync);
    @(negedge smp_clk);
    launch_delay();
    smp_data = value_i;
    smp_sync = sync;
    @(posedge smp_clk);
    launch_delay();
    smp_data = value_q;
  endtask

  // stream every slot of the scene and a tail that goes on until the bench has seen what it waits for
  task automatic run();
    running = 1'b1;
    for (slot = 0; slot < scene_slots + MAX_TAIL_SLOTS; slot++) begin
      if (slot >= scene_slots + TAIL_SLOTS && stop_request) break;
      compute_slot();
      sending = 1'b1;
      for (int p = 0; p < 16; p++) begin
        int n;
        n = 2 * slot + p / 8;
        if (p % 8 == 0) begin
          coming_sample = n;
          -> sync_coming;
        end
        send(slot_i[p], slot_q[p], p % 8 == 0 && (n < quiet_first || n > quiet_last));
      end
    end
    sending = 1'b0;
    send(8'h00, 8'h00, 1'b0);
    running = 1'b0;
  endtask

  // idle beats with no smp_sync
  task automatic idle(input int cycles);
    for (int p = 0; p < cycles; p++) send(8'h00, 8'h00, 1'b0);
  endtask

endmodule
