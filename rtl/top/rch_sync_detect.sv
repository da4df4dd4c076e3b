module rch_sync_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [2:0]  tolerance,

  input  logic        head_valid,
  input  logic [31:0] head_word,
  output logic        pop,

  output logic        found,
  output logic        finding,
  output logic        advance,
  output logic        leaving,
  output logic        lost,
  output logic        idle,
  output logic [4:0]  remaining,
  output logic        restarted,
  input  logic        start,
  input  logic        drop,
  input  logic        abandon,

  output logic        pair_valid,
  output logic [1:0]  pair
);

  localparam logic [31:0] MARK = 32'h1ACFFC1D;
  localparam int PAYLOAD_STEPS = 1056;
  localparam int FRAME_STEPS = 1072;

  typedef enum logic [1:0] {
    SEARCH,
    HOLD,
    FRAME
  } state_t;

  state_t      state;
  logic [30:0] head;
  logic [30:0] window;
  logic [4:0]  fill;
  logic        match_early;
  logic        match_late;
  logic        early;
  logic [10:0] step;
  logic        payload;
  logic        check_due;
  logic        need_word;

  logic        restart_word;
  logic        available;
  logic        head_empty;
  logic        restart_step;
  logic        bit_first;
  logic        bit_second;
  logic [30:0] head_next;
  logic [4:0]  remaining_next;
  logic [4:0]  fill_before;
  logic [31:0] mismatch_early;
  logic [31:0] mismatch_late;
  logic [5:0]  errors_early;
  logic [5:0]  errors_late;
  logic [5:0]  limit;
  logic        new_early;
  logic [1:0]  new_late;
  logic        hit_early;
  logic        hit_late;
  logic        search_hit;
  logic        check_pass;

  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [5:0] sum;
    sum = '0;
    for (int i = 0; i < 32; i++) begin
      sum = sum + {5'd0, bits[i]};
    end
    return sum;
  endfunction

  // bit feeder, oldest bit at head[0]
  assign restart_word = head_word[31];
  assign available = !need_word || head_valid;
  assign head_empty = remaining == 5'd0;

  assign bit_first = need_word && head_empty ? head_word[0] : head[0];
  assign bit_second = !need_word ? head[1] : head_empty ? head_word[1] : head_word[0];
  assign head_next = !need_word ? {2'b00, head[30:2]}
                   : head_empty ? {2'b00, head_word[30:2]}
                   : {1'b0, head_word[30:1]};
  assign remaining_next = !need_word ? remaining - 5'd2 : head_empty ? 5'd29 : 5'd30;

  assign restart_step = advance && need_word && restart_word;
  assign restarted = restart_step;
  assign pop = advance && need_word;

  // the new bits of a step come late through the feeder, so they only select among limits already
  // compared against the window register
  assign fill_before = restart_step ? 5'd0 : fill;
  assign mismatch_early = {1'b0, window ^ MARK[31:1]};
  assign mismatch_late = {2'b00, window[29:0] ^ MARK[31:2]};
  assign errors_early = count_ones(mismatch_early);
  assign errors_late = count_ones(mismatch_late);
  assign limit = {3'd0, tolerance};

  assign new_early = bit_first != MARK[0];
  assign new_late = {bit_first != MARK[1], bit_second != MARK[0]};
  assign hit_early = fill_before == 5'd31 && (new_early ? errors_early < limit : errors_early <= limit);
  assign hit_late = fill_before >= 5'd30 && (new_late == 2'b00 ? errors_late <= limit
                                           : new_late == 2'b11 ? errors_late + 6'd2 <= limit
                                           : errors_late < limit);

  // decisions on the windows of the last step
  assign search_hit = state == SEARCH && (match_early || match_late);
  assign check_pass = check_due && (early ? match_early : match_late);
  assign finding = search_hit || check_pass;
  assign found = state == HOLD;

  always_comb begin
    advance = 1'b0;
    if (state == SEARCH) begin
      advance = available && !search_hit;
    end else if (state == FRAME) begin
      advance = available && !check_due;
    end
  end

  assign lost = restart_step && payload;
  assign idle = state != HOLD && !available;
  assign leaving = (found && drop)
                || (state == FRAME && restart_step)
                || (abandon && payload)
                || (check_due && !check_pass);

  // an early window leaves its first payload bit in window[0], and the pair of a restart step reaches
  // the strip only in the cycle that abandons its frame pair
  assign pair_valid = advance && payload;
  assign pair = early ? {bit_first, window[0]} : {bit_second, bit_first};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      remaining <= '0;
      need_word <= 1'b1;
      window <= '0;
      fill <= '0;
      match_early <= 1'b0;
      match_late <= 1'b0;
    end else if (clear) begin
      remaining <= '0;
      need_word <= 1'b1;
      fill <= '0;
      match_early <= 1'b0;
      match_late <= 1'b0;
    end else if (advance) begin
      head <= head_next;
      remaining <= remaining_next;
      need_word <= remaining_next < 5'd2;
      window <= {window[28:0], bit_first, bit_second};
      fill <= fill_before >= 5'd29 ? 5'd31 : fill_before + 5'd2;
      match_early <= hit_early;
      match_late <= hit_late;
    end else if (found && drop) begin
      match_early <= 1'b0;
      match_late <= 1'b0;
    end
  end

  // payload and check_due are set only in FRAME, from the step count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      early <= 1'b0;
      step <= '0;
      payload <= 1'b0;
      check_due <= 1'b0;
    end else if (clear) begin
      state <= SEARCH;
      early <= 1'b0;
      step <= '0;
      payload <= 1'b0;
      check_due <= 1'b0;
    end else begin
      case (state)
        SEARCH: begin
          if (search_hit) begin
            state <= HOLD;
            early <= match_early;
          end
        end
        HOLD: begin
          if (start) begin
            state <= FRAME;
            step <= '0;
            payload <= 1'b1;
          end else if (drop) begin
            state <= SEARCH;
          end
        end
        default: begin
          if (check_pass) begin
            state <= HOLD;
            check_due <= 1'b0;
          end else if (restart_step || (abandon && payload) || check_due) begin
            state <= SEARCH;
            payload <= 1'b0;
            check_due <= 1'b0;
          end else if (advance) begin
            step <= step + 11'd1;
            if (step == 11'(PAYLOAD_STEPS - 1)) begin
              payload <= 1'b0;
            end
            if (step == 11'(FRAME_STEPS - 1)) begin
              check_due <= 1'b1;
            end
          end
        end
      endcase
    end
  end

endmodule
