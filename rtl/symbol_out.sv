module symbol_out (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             sym_tick,
  input  logic [1:0]       lock,
  input  logic             fifo_write,
  input  logic             fifo_carrier,
  input  logic [8:0]       fifo_addr,
  input  logic [15:0]      fifo_data,
  output logic             fifo_ready,
  input  logic             compare_read,
  input  logic             compare_carrier,
  input  logic [7:0]       compare_addr,
  output logic             compare_ready,
  output logic             compare_valid,
  output logic [1:0]       compare_quadrant,
  input  logic [8:0]       commit_a,
  input  logic [8:0]       commit_b,
  input  logic [1:0]       fifo_clear,
  output logic [7:0]       sym_data,
  output logic             sym_valid,
  output logic             sym_carrier,
  output logic [1:0]       sts_lock,
  output logic [15:0]      sent_a,
  output logic [15:0]      sent_b,
  output logic             symbol_overflow,
  input  logic             func_hold,
  input  logic [1:0]       bist_en,
  input  logic [1:0]       bist_men,
  input  logic [1:0]       bist_wen,
  input  logic [1:0]       bist_ren,
  input  logic [1:0][7:0]  bist_addr,
  input  logic [1:0][15:0] bist_din,
  input  logic [1:0][15:0] bist_bm,
  output logic [15:0]      read_data_a,
  output logic [15:0]      read_data_b,
  output logic             busy
);

  logic [1:0][8:0]  read_pointer;
  logic [1:0][8:0]  commit;
  logic [1:0]       ram_write;
  logic [1:0]       ram_compare;
  logic [1:0]       ram_fetch;
  logic [1:0][7:0]  ram_addr;
  logic [1:0][15:0] ram_read_data;
  logic [8:0]       ahead;
  logic             overflow;
  logic             fetch_wanted;
  logic             fetch_carrier;
  logic [1:0]       available;
  logic             hold_full;
  logic             fetch_pending;
  logic             last_carrier;

  assign commit[0] = commit_a;
  assign commit[1] = commit_b;

  // one access per RAM and cycle: write, then comparison read, then serializer
  assign fifo_ready = !func_hold;
  assign ahead = fifo_addr - read_pointer[fifo_carrier];
  assign overflow = fifo_write && fifo_ready && (ahead >= 9'd256);
  // the commit point is cleared one cycle ahead of the read pointer, so a clear masks the fetch, which would
  // otherwise send a word of the carrier's previous run
  assign available[0] = read_pointer[0] != commit[0] && !fifo_clear[0];
  assign available[1] = read_pointer[1] != commit[1] && !fifo_clear[1];
  assign fetch_wanted = !hold_full && !fetch_pending && (available != 2'b00) && !func_hold;
  assign fetch_carrier = (available == 2'b11) ? !last_carrier : available[1];
  assign compare_ready = compare_read && !func_hold
                       && !(fifo_write && fifo_carrier == compare_carrier);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      ram_write[c] = fifo_write && fifo_ready && !overflow && (fifo_carrier == 1'(c));
      ram_compare[c] = compare_ready && (compare_carrier == 1'(c));
      ram_fetch[c] = fetch_wanted && (fetch_carrier == 1'(c)) && !ram_write[c] && !ram_compare[c];
      if (ram_write[c]) begin
        ram_addr[c] = fifo_addr[7:0];
      end else if (ram_compare[c]) begin
        ram_addr[c] = compare_addr;
      end else begin
        ram_addr[c] = read_pointer[c][7:0];
      end
    end
  end

  symbol_ram u_ram_a (
    .clk        (clk),
    .test_en    (test_en),
    .read_en    (ram_compare[0] | ram_fetch[0]),
    .write_en   (ram_write[0]),
    .addr       (ram_addr[0]),
    .write_data (fifo_data),
    .read_data  (ram_read_data[0]),
    .func_hold  (func_hold),
    .bist_en    (bist_en[0]),
    .bist_men   (bist_men[0]),
    .bist_wen   (bist_wen[0]),
    .bist_ren   (bist_ren[0]),
    .bist_addr  (bist_addr[0]),
    .bist_din   (bist_din[0]),
    .bist_bm    (bist_bm[0])
  );

  symbol_ram u_ram_b (
    .clk        (clk),
    .test_en    (test_en),
    .read_en    (ram_compare[1] | ram_fetch[1]),
    .write_en   (ram_write[1]),
    .addr       (ram_addr[1]),
    .write_data (fifo_data),
    .read_data  (ram_read_data[1]),
    .func_hold  (func_hold),
    .bist_en    (bist_en[1]),
    .bist_men   (bist_men[1]),
    .bist_wen   (bist_wen[1]),
    .bist_ren   (bist_ren[1]),
    .bist_addr  (bist_addr[1]),
    .bist_din   (bist_din[1]),
    .bist_bm    (bist_bm[1])
  );

  assign read_data_a = ram_read_data[0];
  assign read_data_b = ram_read_data[1];

  // reads in flight: data is on read_data two cycles after the read
  logic [1:0] compare_stage;
  logic [1:0] compare_from;
  logic [1:0] fetch_stage;
  logic [1:0] fetch_from;
  logic        compare_sign_i;
  logic        compare_sign_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_stage <= 2'b00;
      compare_from <= 2'b00;
      fetch_stage <= 2'b00;
      fetch_from <= 2'b00;
      symbol_overflow <= 1'b0;
    end else begin
      compare_stage <= {compare_stage[0], compare_ready};
      compare_from <= {compare_from[0], compare_carrier};
      fetch_stage <= {fetch_stage[0], ram_fetch != 2'b00};
      fetch_from <= {fetch_from[0], ram_fetch[1]};
      symbol_overflow <= overflow;
    end
  end

  assign compare_valid = compare_stage[1];
  assign compare_sign_i = ram_read_data[compare_from[1]][7];
  assign compare_sign_q = ram_read_data[compare_from[1]][15];
  assign compare_quadrant = {compare_sign_q, compare_sign_q ^ compare_sign_i};

  // read pointers, gated on the fetch request so that the write arbitration stays off the gate enable
  logic pointer_clk;

  clock_gate u_cg_pointer (
    .clk         (clk),
    .enable      (fetch_wanted || fifo_clear != 2'b00),
    .test_enable (test_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (fifo_clear[c]) begin
          read_pointer[c] <= 9'd0;
        end else if (ram_fetch[c]) begin
          read_pointer[c] <= read_pointer[c] + 9'd1;
        end
      end
    end
  end

  // serializer: I, Q, then an idle beat
  logic [15:0] hold_data;
  logic        hold_carrier;
  logic [1:0]  beat;
  logic        hold_clk;
  logic        output_clk;
  logic        sent_beat;
  logic        hold_load;

  assign hold_load = fetch_stage[1];
  assign sent_beat = sym_tick && (beat == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
      fetch_pending <= 1'b0;
      last_carrier <= 1'b1;
      beat <= 2'd0;
    end else begin
      if (ram_fetch != 2'b00) begin
        fetch_pending <= 1'b1;
      end else if (hold_load) begin
        fetch_pending <= 1'b0;
      end
      if (hold_load) begin
        hold_full <= 1'b1;
      end else if (sent_beat) begin
        hold_full <= 1'b0;
        last_carrier <= hold_carrier;
      end
      if (sym_tick) begin
        case (beat)
          2'd0: beat <= hold_full ? 2'd1 : 2'd0;
          2'd1: beat <= 2'd2;
          default: beat <= 2'd0;
        endcase
      end
    end
  end

  clock_gate u_cg_hold (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (test_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= ram_read_data[fetch_from[1]];
    hold_carrier <= fetch_from[1];
  end

  clock_gate u_cg_output (
    .clk         (clk),
    .enable      (sym_tick),
    .test_enable (test_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_data <= 8'd0;
      sym_valid <= 1'b0;
      sym_carrier <= 1'b0;
      sts_lock <= 2'b00;
    end else begin
      sts_lock <= lock;
      if (beat == 2'd0 && hold_full) begin
        sym_data <= hold_data[7:0];
        sym_valid <= 1'b1;
        sym_carrier <= hold_carrier;
      end else if (beat == 2'd1) begin
        sym_data <= hold_data[15:8];
        sym_valid <= 1'b1;
        sym_carrier <= hold_carrier;
      end else begin
        sym_data <= 8'd0;
        sym_valid <= 1'b0;
        sym_carrier <= 1'b0;
      end
    end
  end

  // the pins change only on the edge after sym_tick, which the multicycle paths of the output
  // constraints (3 setup, 3 hold from core_clk) rely on.  The earlier values are kept in
  // registers with the pins' own reset, because $past would miss a reset while the clock is gated
  logic [11:0] pins_before;
  logic        tick_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pins_before <= 12'd0;
      tick_before <= 1'b0;
    end else begin
      pins_before <= {sym_data, sym_valid, sym_carrier, sts_lock};
      tick_before <= sym_tick;
    end
  end

  assert property (@(posedge clk) ({sym_data, sym_valid, sym_carrier, sts_lock} != pins_before) |-> tick_before);

  // work left after the carriers stop: committed symbols, the beats of a symbol and the lock pins
  assign busy = available != 2'b00 || fetch_pending || hold_full || beat != 2'd0 || sym_valid || sts_lock != lock;

  // sent counts at the Q beat
  logic sent_clk;

  clock_gate u_cg_sent (
    .clk         (clk),
    .enable      (sent_beat),
    .test_enable (test_en),
    .gated_clk   (sent_clk)
  );

  always_ff @(posedge sent_clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_a <= 16'd0;
      sent_b <= 16'd0;
    end else if (hold_carrier) begin
      sent_b <= sent_b + 16'd1;
    end else begin
      sent_a <= sent_a + 16'd1;
    end
  end

endmodule
