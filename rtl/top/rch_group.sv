module rch_group (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [2:0]  sync_tolerance,

  input  logic [30:0] eb_word,
  input  logic        eb_restart,
  input  logic        eb_track,
  input  logic        eb_valid,
  output logic [1:0]  eb_ready,

  output logic        frame_ready,
  input  logic        read_request,
  input  logic [6:0]  read_index,
  output logic        read_accepted,
  input  logic        read_done,
  output logic [31:0] read_data,

  output logic        locked,
  output logic        drop_event
);

  logic [1:0]       head_valid;
  logic [1:0][31:0] head_word;
  logic [1:0]       pop;
  logic [1:0]       found;
  logic [1:0]       leaving;
  logic [1:0]       lost;
  logic [1:0]       idle;
  logic [1:0]       advance;
  logic [1:0]       restarted;
  logic [1:0][2:0]  buffered;
  logic [1:0][4:0]  remaining;
  logic [1:0]       arrival;
  logic [1:0]       drop;
  logic [1:0]       abandon;
  logic             start;
  logic             pair_abandon;
  logic             half_free;
  logic [1:0]       pair_valid;
  logic [1:0][1:0]  pair;
  logic [1:0]       word_valid;
  logic [1:0][31:0] word;
  logic [1:0][5:0]  block;
  logic [1:0]       word_taken;

  // index 0 is track A, 1 track B
  assign arrival = {eb_valid && eb_track, eb_valid && !eb_track};

  rch_input_buffer u_buffer_a (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .word_valid(eb_valid && eb_track == 1'b0),
    .word(eb_word),
    .word_restart(eb_restart),
    .ready(eb_ready[0]),
    .head_valid(head_valid[0]),
    .head_word(head_word[0]),
    .count(buffered[0]),
    .pop(pop[0])
  );

  rch_sync_detect u_sync_a (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .tolerance(sync_tolerance),
    .head_valid(head_valid[0]),
    .head_word(head_word[0]),
    .pop(pop[0]),
    .found(found[0]),
    .finding(),
    .advance(advance[0]),
    .leaving(leaving[0]),
    .lost(lost[0]),
    .idle(idle[0]),
    .remaining(remaining[0]),
    .restarted(restarted[0]),
    .start(start),
    .drop(drop[0]),
    .abandon(abandon[0]),
    .pair_valid(pair_valid[0]),
    .pair(pair[0])
  );

  rch_code_strip u_strip_a (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .start(start),
    .pair_valid(pair_valid[0]),
    .pair(pair[0]),
    .word_valid(word_valid[0]),
    .word(word[0]),
    .block(block[0]),
    .word_taken(word_taken[0])
  );

  rch_input_buffer u_buffer_b (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .word_valid(eb_valid && eb_track == 1'b1),
    .word(eb_word),
    .word_restart(eb_restart),
    .ready(eb_ready[1]),
    .head_valid(head_valid[1]),
    .head_word(head_word[1]),
    .count(buffered[1]),
    .pop(pop[1])
  );

  rch_sync_detect u_sync_b (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .tolerance(sync_tolerance),
    .head_valid(head_valid[1]),
    .head_word(head_word[1]),
    .pop(pop[1]),
    .found(found[1]),
    .finding(),
    .advance(advance[1]),
    .leaving(leaving[1]),
    .lost(lost[1]),
    .idle(idle[1]),
    .remaining(remaining[1]),
    .restarted(restarted[1]),
    .start(start),
    .drop(drop[1]),
    .abandon(abandon[1]),
    .pair_valid(pair_valid[1]),
    .pair(pair[1])
  );

  rch_code_strip u_strip_b (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .start(start),
    .pair_valid(pair_valid[1]),
    .pair(pair[1]),
    .word_valid(word_valid[1]),
    .word(word[1]),
    .block(block[1]),
    .word_taken(word_taken[1])
  );

  rch_track_align u_align (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .arrival(arrival),
    .arrival_restart(eb_restart),
    .buffered(buffered),
    .remaining(remaining),
    .found(found),
    .advance(advance),
    .restarted(restarted),
    .leaving(leaving),
    .lost(lost),
    .idle(idle),
    .half_free(half_free),
    .start(start),
    .drop(drop),
    .abandon(abandon),
    .pair_abandon(pair_abandon),
    .locked(locked),
    .drop_event(drop_event)
  );

  rch_deinterleave u_deinterleave (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .pair_start(start),
    .pair_abandon(pair_abandon),
    .half_free(half_free),
    .write_valid(word_valid),
    .write_word(word),
    .write_block(block),
    .write_taken(word_taken),
    .frame_ready(frame_ready),
    .read_request(read_request),
    .read_index(read_index),
    .read_accepted(read_accepted),
    .read_done(read_done),
    .read_data(read_data)
  );

endmodule
