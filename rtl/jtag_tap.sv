module jtag_tap (
  input  logic             jtag_tck,
  input  logic             jtag_trst_n,
  input  logic             jtag_tms,
  input  logic             jtag_tdi,
  output logic             jtag_tdo,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             test_en,

  output logic             bist_run,
  output logic [4:0]       bist_mask,
  input  logic [4:0]       bist_done,
  input  logic [4:0]       bist_fail,
  input  logic [4:0][22:0] bist_log
);

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CONFIG = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_MBIST_LOG = 4'hA;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  // placeholder identity, manufacturer 0 has no JEDEC assignment
  localparam logic [31:0] IDCODE = {4'h1, 16'hCD01, 11'h000, 1'b1};

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // the chip reset also clears the tap, so that a board without jtag_trst_n never starts a test
  logic chip_reset_n;
  logic tap_rst_n;

  reset_sync u_chip_reset_sync (
    .clk       (jtag_tck),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (chip_reset_n)
  );

  assign tap_rst_n = jtag_trst_n && chip_reset_n;

  // controller state
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic       ir_clk;
  logic       ir_enable;
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  assign ir_enable = (state == TEST_LOGIC_RESET) || (state == CAPTURE_IR) || (state == SHIFT_IR) || (state == UPDATE_IR);

  clock_gate u_cg_ir (
    .clk         (jtag_tck),
    .enable      (ir_enable),
    .test_enable (test_en),
    .gated_clk   (ir_clk)
  );

  always_ff @(posedge ir_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift <= 4'b0001;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {jtag_tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ir_shift <= ir_shift;
      endcase
    end
  end

  // status from the core clock domain
  logic [9:0] status_sync;
  logic [4:0] done_sync;
  logic [4:0] fail_sync;

  synchronizer #(
    .WIDTH (10)
  ) u_status_sync (
    .clk   (jtag_tck),
    .rst_n (tap_rst_n),
    .d     ({bist_fail, bist_done}),
    .q     (status_sync)
  );

  assign done_sync = status_sync[4:0];
  assign fail_sync = status_sync[9:5];

  // data registers share one shift register, tdi enters at the selected length
  logic        dr_clk;
  logic        dr_enable;
  logic [31:0] dr_shift;
  logic [5:0]  dr_length;
  logic [31:0] dr_capture;
  logic [8:0]  config_reg;
  logic [2:0]  log_select;
  logic [22:0] selected_log;
  logic        selected_valid;

  always_comb begin
    case (instruction)
      IR_IDCODE:       dr_length = 6'd32;
      IR_MBIST_CONFIG: dr_length = 6'd9;
      IR_MBIST_STATUS: dr_length = 6'd10;
      IR_MBIST_LOG:    dr_length = 6'd24;
      IR_BYPASS:       dr_length = 6'd1;
      default:         dr_length = 6'd1;
    endcase
  end

  assign log_select = config_reg[8:6];

  always_comb begin
    selected_log = 23'd0;
    selected_valid = 1'b0;
    for (int n = 0; n < 5; n++) begin
      if (log_select == 3'(n)) begin
        selected_log = bist_log[n];
        selected_valid = fail_sync[n];
      end
    end
  end

  // the log is read only once the fail flag behind it has crossed, so it is stable
  always_comb begin
    case (instruction)
      IR_IDCODE:       dr_capture = IDCODE;
      IR_MBIST_CONFIG: dr_capture = {23'd0, config_reg};
      IR_MBIST_STATUS: dr_capture = {22'd0, fail_sync, done_sync};
      IR_MBIST_LOG:    dr_capture = selected_valid ? {8'd0, selected_log, 1'b1} : 32'd0;
      default:         dr_capture = 32'd0;
    endcase
  end

  assign dr_enable = (state == CAPTURE_DR) || (state == SHIFT_DR);

  clock_gate u_cg_dr (
    .clk         (jtag_tck),
    .enable      (dr_enable),
    .test_enable (test_en),
    .gated_clk   (dr_clk)
  );

  always_ff @(posedge dr_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (6'(i) == dr_length - 6'd1) begin
          dr_shift[i] <= jtag_tdi;
        end else if (i < 31) begin
          dr_shift[i] <= dr_shift[i + 1];
        end else begin
          dr_shift[i] <= 1'b0;
        end
      end
    end
  end

  // configuration, the mask holds while run is set so the core samples it stable
  logic config_clk;
  logic config_update;

  assign config_update = (state == TEST_LOGIC_RESET) || ((state == UPDATE_DR) && (instruction == IR_MBIST_CONFIG));

  clock_gate u_cg_config (
    .clk         (jtag_tck),
    .enable      (config_update),
    .test_enable (test_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      config_reg <= 9'd0;
    end else if (state == TEST_LOGIC_RESET) begin
      config_reg <= 9'd0;
    end else begin
      config_reg[5] <= dr_shift[5];
      config_reg[8:6] <= dr_shift[8:6];
      if (!config_reg[5]) begin
        config_reg[4:0] <= dr_shift[4:0];
      end
    end
  end

  assign bist_mask = config_reg[4:0];
  assign bist_run = config_reg[5];

  // test data out changes on the falling edge of tck
  logic tdo_next;

  always_comb begin
    if (state == SHIFT_IR) begin
      tdo_next = ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_next = dr_shift[0];
    end else begin
      tdo_next = 1'b0;
    end
  end

  always_ff @(negedge jtag_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      jtag_tdo <= 1'b0;
    end else begin
      jtag_tdo <= tdo_next;
    end
  end

endmodule
