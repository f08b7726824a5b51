// Sequencer of an acquisition in the sample domain. It takes the modem's
// strobe at the east pins, counts the preamble words fold by fold, and tells
// the pre-summer which samples load or add and the ring when to copy the
// array. A short last fold waits in the array until the ring has finished the
// previous fold. After the last ring pass we start the detector once every
// lane is done, and stay busy until the detector has handed its result on.
module acq_control #(
  parameter int LANES = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             nb_start,
  input  logic [15:0]      nb_offset,
  output logic [15:0]      nb_offset_q,

  input  logic             enable_sync,
  input  logic [12:0]      symbols,
  output logic             start,
  output logic             abort,
  output logic             busy,

  output logic             ps_valid,
  output logic [4:0]       ps_mask,
  output logic [4:0]       ps_load,

  output logic             ring_load,
  output logic             ring_shift,
  output logic             tap_valid,
  output logic [8:0]       tap_lag,
  output logic             tap_first,
  output logic             tap_last,
  output logic [2:0]       tap_symbols,

  input  logic [LANES-1:0] lane_done,
  output logic             detect_start,
  input  logic             holding,

  input  logic             loaded,
  input  logic             loaded_detected,
  output logic             agc_hold,
  output logic             acquired
);

  localparam logic [8:0] LAST_LAG = 9'd507;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_FOLD,
    STATE_DRAIN,
    STATE_DETECT
  } state_t;

  state_t state;
  state_t state_next;

  logic strobe_q;
  logic ready_q;
  logic stop;
  logic all_done;
  logic last_pass_end;

  // east pin registers
  always_ff @(posedge clk) begin
    nb_offset_q <= nb_offset;
  end

  // The strobe is accepted one cycle late, so ready_q keeps the enable and
  // busy flag of the strobe's own cycle. The reset synchronizer and the
  // enable synchronizer behind it hold enable_sync low for four edges after
  // rst_sample_n rises, which covers the three ignored cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      ready_q  <= 1'b0;
    end else begin
      strobe_q <= nb_start;
      ready_q  <= enable_sync & ~busy & ~start;
    end
  end

  assign start = strobe_q & ready_q;
  assign stop  = (state != STATE_IDLE) & ~enable_sync;

  // state
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (start) begin
          state_next = STATE_FOLD;
        end
      end
      STATE_FOLD: begin
        if (last_pass_end) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (all_done) begin
          state_next = STATE_DETECT;
        end
      end
      default: begin
        if (!detect_start && !holding) begin
          state_next = STATE_IDLE;
        end
      end
    endcase

    if (stop) begin
      state_next = STATE_IDLE;
    end
  end

  // The detector raises holding the cycle after its start, so DETECT
  // ignores holding while detect_start is still high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      busy         <= 1'b0;
      abort        <= 1'b0;
      all_done     <= 1'b0;
      detect_start <= 1'b0;
      acquired     <= 1'b0;
    end else begin
      state        <= state_next;
      busy         <= (state_next != STATE_IDLE) | holding;
      abort        <= stop;
      all_done     <= &lane_done;
      detect_start <= (state == STATE_DRAIN) & all_done & ~stop;

      if (start) begin
        acquired <= 1'b0;
      end else if (loaded && loaded_detected) begin
        acquired <= 1'b1;
      end
    end
  end

  // counter clock
  logic count_clk;

  acq_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (start | (state == STATE_FOLD)),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  // Word counting. The registers describe the word at the pre-summer input.
  // symbols_left counts the symbols after the current fold and is valid
  // from fold 1 on, because fold 0 reads the fresh configuration copy.
  // remaining is registered to keep the subtractions apart; it settles two
  // cycles after a fold starts and is used at the fold's end.
  logic [8:0]  word;
  logic [8:0]  word_plus_one;
  logic [8:0]  word_next;
  logic [8:0]  last_word;
  logic        fold_first;
  logic        fold_last;
  logic [2:0]  fold_symbols;
  logic [12:0] symbols_left;
  logic [12:0] remaining;
  logic        fold_end;
  logic        preamble_end;
  logic        next_last;
  logic [2:0]  next_symbols;
  logic [8:0]  next_last_word;
  logic [4:0]  tail_mask;
  logic [4:0]  mask_next;
  logic [4:0]  load_next;

  assign word_plus_one = word + 9'd1;
  assign fold_end      = ps_valid & (word == last_word);
  assign preamble_end  = fold_end & fold_last;
  assign word_next     = fold_end ? 9'd0 : word_plus_one;

  assign next_last    = remaining <= 13'd5;
  assign next_symbols = next_last ? remaining[2:0] : 3'd5;

  // A last fold of s symbols has ceil(508 s / 5) words, and its last word
  // carries the 3, 1, 4, 2 or 5 chips that are left.
  always_comb begin
    case (next_symbols)
      3'd1:    next_last_word = 9'd101;
      3'd2:    next_last_word = 9'd203;
      3'd3:    next_last_word = 9'd304;
      3'd4:    next_last_word = 9'd406;
      default: next_last_word = LAST_LAG;
    endcase

    case (fold_symbols)
      3'd1:    tail_mask = 5'b00111;
      3'd2:    tail_mask = 5'b00001;
      3'd3:    tail_mask = 5'b01111;
      3'd4:    tail_mask = 5'b00011;
      default: tail_mask = 5'b11111;
    endcase
  end

  // first writes of an entry
  always_comb begin
    if (word_next <= 9'd100) begin
      load_next = 5'b11111;
    end else if (word_next == 9'd101) begin
      load_next = 5'b00111;
    end else begin
      load_next = 5'b00000;
    end

    if (fold_last && !fold_end && word_plus_one == last_word) begin
      mask_next = tail_mask;
    end else begin
      mask_next = 5'b11111;
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_valid     <= 1'b0;
      ps_mask      <= '0;
      ps_load      <= '0;
      word         <= '0;
      last_word    <= LAST_LAG;
      fold_first   <= 1'b0;
      fold_last    <= 1'b0;
      fold_symbols <= 3'd5;
      symbols_left <= '0;
      remaining    <= '0;
    end else if (start) begin
      ps_valid     <= 1'b1;
      ps_mask      <= 5'b11111;
      ps_load      <= 5'b11111;
      word         <= '0;
      last_word    <= LAST_LAG;
      fold_first   <= 1'b1;
      fold_last    <= 1'b0;
      fold_symbols <= 3'd5;
    end else if (stop || preamble_end || !ps_valid) begin
      ps_valid <= 1'b0;
      ps_mask  <= '0;
      ps_load  <= '0;
    end else begin
      remaining <= fold_first ? symbols - 13'd5 : symbols_left;
      ps_mask   <= mask_next;
      ps_load   <= load_next;
      word      <= word_next;

      if (fold_end) begin
        last_word    <= next_last ? next_last_word : LAST_LAG;
        fold_first   <= 1'b0;
        fold_last    <= next_last;
        fold_symbols <= next_symbols;
        symbols_left <= remaining - 13'd5;
      end
    end
  end

  // Ring copy. A finished fold waits as pending until the ring is free,
  // that is idle or presenting its last lag. A full fold finds it free at
  // once, so its copy falls in the cycle after its last word.
  logic       pending;
  logic       pending_next;
  logic       pending_first;
  logic       pending_last;
  logic [2:0] pending_symbols;
  logic       tap_valid_next;
  logic [8:0] tap_lag_next;
  logic       ring_free_next;

  assign pending_next   = (fold_end | (pending & ~ring_load)) & ~stop;
  assign tap_valid_next = (ring_load | (tap_valid & (tap_lag != LAST_LAG))) & ~stop;
  assign tap_lag_next   = ring_load ? 9'd0 : tap_lag + 9'd1;
  assign ring_free_next = ~tap_valid_next | (tap_lag_next == LAST_LAG);
  assign last_pass_end  = tap_valid & tap_last & (tap_lag == LAST_LAG);

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending         <= 1'b0;
      pending_first   <= 1'b0;
      pending_last    <= 1'b0;
      pending_symbols <= '0;
      ring_load       <= 1'b0;
      ring_shift      <= 1'b0;
      tap_valid       <= 1'b0;
      tap_lag         <= '0;
      tap_first       <= 1'b0;
      tap_last        <= 1'b0;
      tap_symbols     <= '0;
    end else begin
      pending    <= pending_next;
      ring_load  <= pending_next & ring_free_next;
      ring_shift <= tap_valid_next & (tap_lag_next != LAST_LAG);
      tap_valid  <= tap_valid_next;

      if (tap_valid_next) begin
        tap_lag <= tap_lag_next;
      end

      if (fold_end) begin
        pending_first   <= fold_first;
        pending_last    <= fold_last;
        pending_symbols <= fold_symbols;
      end

      if (ring_load) begin
        tap_first   <= pending_first;
        tap_last    <= pending_last;
        tap_symbols <= pending_symbols;
      end
    end
  end

  // The input stage registers this once more into fe_agc_hold.
  assign agc_hold = ps_valid;

endmodule
