module mbist_ctrl #(
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  input  logic                  run,
  input  logic                  enable,

  output logic                  bist_en,
  output logic                  bist_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [ADDR_WIDTH-1:0] bist_addr,
  output logic [DATA_WIDTH-1:0] bist_din,
  output logic [DATA_WIDTH-1:0] bist_bm,
  output logic                  func_hold,
  input  logic [DATA_WIDTH-1:0] read_data_0,
  input  logic [DATA_WIDTH-1:0] read_data_1,

  output logic                  clock_request,
  output logic                  group_active,
  output logic                  done,
  output logic                  fail,
  output logic [22:0]           log_entry
);

  localparam int BIT_WIDTH = $clog2(DATA_WIDTH);
  localparam int BACKGROUNDS = BIT_WIDTH + 1;
  localparam logic [ADDR_WIDTH-1:0] LAST_ADDRESS = '1;

  localparam logic [2:0] ELEMENT_MASK = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    ARM,
    SWITCH_ON,
    RUN,
    DRAIN_FIRST,
    DRAIN_SECOND,
    SWITCH_OFF
  } state_t;

  // background 0 is solid and background k sets bit i to bit k-1 of i
  function automatic logic [DATA_WIDTH-1:0] pattern(input logic [2:0] background, input logic invert);
    logic [DATA_WIDTH-1:0] value;
    for (int i = 0; i < DATA_WIDTH; i++) begin
      logic [7:0] index;
      index = 8'(i);
      value[i] = ((background == 3'd0) ? 1'b0 : index[background - 3'd1]) ^ invert;
    end
    return value;
  endfunction

  // lowest set bit, found per byte and then across bytes
  function automatic logic [5:0] lowest_bit(input logic [DATA_WIDTH-1:0] value);
    logic [DATA_WIDTH/8-1:0] byte_any;
    logic [2:0]              byte_low [DATA_WIDTH/8];
    logic [5:0]              result;
    for (int b = 0; b < DATA_WIDTH / 8; b++) begin
      byte_any[b] = |value[8*b +: 8];
      byte_low[b] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (value[8*b + i]) begin
          byte_low[b] = 3'(i);
        end
      end
    end
    result = 6'd0;
    for (int b = DATA_WIDTH / 8 - 1; b >= 0; b--) begin
      if (byte_any[b]) begin
        result = {3'(b), byte_low[b]};
      end
    end
    return result;
  endfunction

  // start and abort
  logic run_last;
  logic start;
  logic abort;
  state_t state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_last <= 1'b0;
    end else begin
      run_last <= run;
    end
  end

  assign start = run && !run_last;
  assign abort = !run;
  assign clock_request = run || run_last || (state != IDLE);

  // sequencer
  logic                  sequence_clk;
  logic                  sequence_enable;
  logic                  complete;
  logic [2:0]            background;
  logic [2:0]            element;
  logic [2:0]            operation;
  logic [ADDR_WIDTH-1:0] address;
  logic                  issue;
  logic                  last_operation;
  logic                  last_address;
  logic                  last_background;
  logic                  element_down;
  logic [2:0]            next_element;

  assign sequence_enable = start || (state != IDLE);
  assign issue = !abort && !complete && ((state == SWITCH_ON) || (state == RUN));

  always_comb begin
    case (element)
      3'd0:    last_operation = 1'b1;
      3'd5:    last_operation = 1'b1;
      3'd6:    last_operation = (operation == 3'd4);
      default: last_operation = (operation == 3'd1);
    endcase
  end

  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign last_address = element_down ? (address == '0) : (address == LAST_ADDRESS);
  assign last_background = (background == 3'(BACKGROUNDS - 1));
  assign next_element = (element == 3'd5) ? (last_background ? ELEMENT_MASK : 3'd0) : element + 3'd1;

  // the enable bit is taken one cycle after the run edge, from a register loaded by that edge
  state_t state_next;
  logic   selected;

  always_comb begin
    case (state)
      IDLE:         state_next = start ? SELECT : IDLE;
      SELECT:       state_next = (selected && !abort) ? ARM : IDLE;
      ARM:          state_next = abort ? IDLE : SWITCH_ON;
      SWITCH_ON:    state_next = abort ? DRAIN_FIRST : RUN;
      RUN:          state_next = (abort || complete) ? DRAIN_FIRST : RUN;
      DRAIN_FIRST:  state_next = DRAIN_SECOND;
      DRAIN_SECOND: state_next = SWITCH_OFF;
      default:      state_next = IDLE;
    endcase
  end

  clock_gate u_cg_sequence (
    .clk         (clk),
    .enable      (sequence_enable),
    .test_enable (test_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      selected <= 1'b0;
      complete <= 1'b0;
      background <= 3'd0;
      element <= 3'd0;
      operation <= 3'd0;
      address <= '0;
    end else begin
      state <= state_next;

      if (start) begin
        selected <= enable;
      end

      if (state == IDLE) begin
        complete <= 1'b0;
        background <= 3'd0;
        element <= 3'd0;
        operation <= 3'd0;
        address <= '0;
      end else if (issue) begin
        if (!last_operation) begin
          operation <= operation + 3'd1;
        end else begin
          operation <= 3'd0;
          if (!last_address) begin
            address <= element_down ? address - 1'b1 : address + 1'b1;
          end else if (element == ELEMENT_MASK) begin
            complete <= 1'b1;
          end else begin
            element <= next_element;
            address <= ((next_element == 3'd3) || (next_element == 3'd4)) ? LAST_ADDRESS : '0;
            if (element == 3'd5) begin
              background <= background + 3'd1;
            end
          end
        end
      end
    end
  end

  // operation decode
  logic       op_write;
  logic       op_read;
  logic [2:0] data_background;
  logic       data_invert;
  logic [2:0] mask_background;
  logic       mask_invert;

  always_comb begin
    op_write = 1'b0;
    op_read = 1'b0;
    data_background = background;
    data_invert = 1'b0;
    mask_background = 3'd0;
    mask_invert = 1'b1;
    case (element)
      3'd0: begin
        op_write = 1'b1;
      end
      3'd1, 3'd3: begin
        op_read = (operation == 3'd0);
        op_write = (operation == 3'd1);
        data_invert = (operation == 3'd1);
      end
      3'd2, 3'd4: begin
        op_read = (operation == 3'd0);
        op_write = (operation == 3'd1);
        data_invert = (operation == 3'd0);
      end
      3'd5: begin
        op_read = 1'b1;
      end
      default: begin
        op_read = (operation == 3'd2) || (operation == 3'd4);
        op_write = !op_read;
        data_background = (operation == 3'd2) ? 3'd1 : 3'd0;
        data_invert = (operation != 3'd0);
        mask_background = ((operation == 3'd1) || (operation == 3'd3)) ? 3'd1 : 3'd0;
        mask_invert = (operation != 3'd3);
      end
    endcase
  end

  // memory port, quiet except while issuing
  logic [2:0] din_background;
  logic       din_invert;
  logic [2:0] bm_background;
  logic       bm_invert;

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      func_hold <= 1'b0;
      group_active <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      din_background <= 3'd0;
      din_invert <= 1'b0;
      bm_background <= 3'd0;
      bm_invert <= 1'b0;
    end else begin
      bist_en <= (state_next == SWITCH_ON) || (state_next == RUN) || (state_next == DRAIN_FIRST) || (state_next == DRAIN_SECOND);
      func_hold <= (state_next != IDLE) && (state_next != SELECT);
      group_active <= (state_next != IDLE) && (state_next != SELECT);
      bist_men <= issue;
      bist_wen <= issue && op_write;
      bist_ren <= issue && op_read;
      if (issue) begin
        bist_addr <= address;
        din_background <= data_background;
        din_invert <= data_invert;
        bm_background <= mask_background;
        bm_invert <= mask_invert;
      end
    end
  end

  assign bist_din = pattern(din_background, din_invert);
  assign bist_bm = pattern(bm_background, bm_invert);

  // read check pipeline, data returns two cycles after the request
  logic                  check_read [2];
  logic [2:0]            check_background [2];
  logic                  check_invert [2];
  logic [ADDR_WIDTH-1:0] check_address [2];
  logic [2:0]            check_element [2];
  logic [2:0]            check_pass [2];
  logic [2:0]            issue_element;
  logic [2:0]            issue_pass;

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_element <= 3'd0;
      issue_pass <= 3'd0;
    end else if (issue) begin
      issue_element <= element;
      issue_pass <= background;
    end
  end

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        check_read[s] <= 1'b0;
        check_background[s] <= 3'd0;
        check_invert[s] <= 1'b0;
        check_address[s] <= '0;
        check_element[s] <= 3'd0;
        check_pass[s] <= 3'd0;
      end
    end else begin
      check_read[0] <= bist_ren;
      check_background[0] <= din_background;
      check_invert[0] <= din_invert;
      check_address[0] <= bist_addr;
      check_element[0] <= issue_element;
      check_pass[0] <= issue_pass;
      check_read[1] <= check_read[0];
      check_background[1] <= check_background[0];
      check_invert[1] <= check_invert[0];
      check_address[1] <= check_address[0];
      check_element[1] <= check_element[0];
      check_pass[1] <= check_pass[0];
    end
  end

  logic [DATA_WIDTH-1:0] expected;
  logic [DATA_WIDTH-1:0] mismatch_0;
  logic [DATA_WIDTH-1:0] mismatch_1;
  logic                  fail_0;
  logic                  fail_1;

  assign expected = pattern(check_background[1], check_invert[1]);
  assign mismatch_0 = read_data_0 ^ expected;
  assign mismatch_1 = read_data_1 ^ expected;
  assign fail_0 = |mismatch_0;
  assign fail_1 = |mismatch_1;

  // compare result registered before it reaches the log
  logic                  result_fail;
  logic [1:0]            result_memory;
  logic [5:0]            result_bit;
  logic [ADDR_WIDTH-1:0] result_address;
  logic [2:0]            result_element;
  logic [2:0]            result_pass;
  logic [5:0]            lowest_0;
  logic [5:0]            lowest_1;

  assign lowest_0 = lowest_bit(mismatch_0);
  assign lowest_1 = lowest_bit(mismatch_1);

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_fail <= 1'b0;
      result_memory <= 2'b00;
      result_bit <= 6'd0;
      result_address <= '0;
      result_element <= 3'd0;
      result_pass <= 3'd0;
    end else begin
      result_fail <= check_read[1] && (fail_0 || fail_1);
      result_memory <= {fail_1, fail_0};
      result_bit <= fail_0 ? lowest_0 : lowest_1;
      result_address <= check_address[1];
      result_element <= check_element[1];
      result_pass <= check_pass[1];
    end
  end

  // status and first failure log
  logic status_clk;
  logic status_enable;
  logic finish;
  logic logged;

  assign finish = (state == SWITCH_OFF) && complete;
  assign status_enable = start || finish || (result_fail && !logged);

  clock_gate u_cg_status (
    .clk         (clk),
    .enable      (status_enable),
    .test_enable (test_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
      logged <= 1'b0;
      log_entry <= 23'd0;
    end else if (start) begin
      done <= 1'b0;
      fail <= 1'b0;
      logged <= 1'b0;
      log_entry <= 23'd0;
    end else begin
      if (finish) begin
        done <= 1'b1;
      end
      if (result_fail && !logged) begin
        fail <= 1'b1;
        logged <= 1'b1;
        log_entry[1:0] <= result_memory;
        log_entry[10:2] <= 9'(result_address);
        log_entry[16:11] <= result_bit;
        log_entry[19:17] <= result_element;
        log_entry[22:20] <= result_pass;
      end
    end
  end

  // the macro forbids any access in the cycle before and after A_BIST_EN changes
  logic bist_en_last;
  logic bist_men_last;
  logic func_hold_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_last <= 1'b0;
      bist_men_last <= 1'b0;
      func_hold_last <= 1'b0;
    end else begin
      bist_en_last <= bist_en;
      bist_men_last <= bist_men;
      func_hold_last <= func_hold;
      if (bist_en != bist_en_last) begin
        assert (!bist_men && !bist_men_last && func_hold && func_hold_last);
      end
      assert (!bist_men || (bist_en && func_hold));
    end
  end

endmodule
