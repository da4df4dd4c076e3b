module rch_track_align (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,

  input  logic [1:0]      arrival,
  input  logic            arrival_restart,
  input  logic [1:0][2:0] buffered,
  input  logic [1:0][4:0] remaining,
  input  logic [1:0]      found,
  input  logic [1:0]      advance,
  input  logic [1:0]      restarted,
  input  logic [1:0]      leaving,
  input  logic [1:0]      lost,
  input  logic [1:0]      idle,
  input  logic            half_free,

  output logic            start,
  output logic [1:0]      drop,
  output logic [1:0]      abandon,
  output logic            pair_abandon,
  output logic            locked,
  output logic            drop_event
);

  // W covers a skew of 1,024 bits with 8 bits for the error of the places; a skew from 1,032 to 1,112
  // bits has no partner mark within W on either side, so it is never paired
  localparam logic signed [13:0] WINDOW_BITS = 14'sd1032;
  localparam logic [6:0]  HEAD_CYCLES = 7'd8;
  localparam logic [6:0]  STOPPED_CYCLES = 7'd64;
  localparam logic [5:0]  CAUGHT_CYCLES = 6'd48;
  localparam logic [11:0] TAPE_RATE = 12'd4014;
  localparam logic [13:0] FULL_BITS = 14'd3980;
  localparam logic [13:0] WORD_BITS = 14'd31;
  localparam logic [13:0] FREE_BITS = 14'd8;
  localparam logic [7:0]  FREE_WORDS = 8'd129;
  localparam logic [7:0]  FREE_FIRST = 8'd124;
  localparam logic signed [13:0] MATCH_BITS = 14'sd64;
  localparam logic signed [15:0] ROOM_BITS = 16'sd160;

  logic [11:0]      tape_fraction;
  logic [12:0]      fraction_sum;
  logic             tick;
  logic             tick_before;
  logic [1:0]       arrived;
  logic             arrived_restart;
  logic [1:0]       arrived_head;
  logic [1:0][13:0] anchor;
  logic [1:0][13:0] behind;
  logic [1:0]       placed;
  logic [1:0]       pending;
  logic [1:0]       pending_placed;
  logic [1:0][6:0]  waiting;
  logic [1:0][5:0]  since_head;
  logic [1:0]       full_seen;
  logic [1:0]       free_valid;
  logic [1:0][13:0] free_behind;
  logic [1:0][7:0]  free_count;
  logic [1:0]       ahead;
  logic [1:0]       late;
  logic [1:0]       estimated;
  logic [13:0]      reference;
  logic [13:0]      reference_continued;
  logic             reference_valid;
  logic             reference_track;
  logic             reference_estimated;

  logic [1:0][7:0]  unconsumed;
  logic [1:0][13:0] base;
  logic [1:0]       popped;
  logic [1:0]       popped_placed;
  logic [1:0][13:0] lag;
  logic [13:0]      difference;
  logic [1:0]       shifting;
  logic [13:0]      shift;
  logic [1:0]       at_head;
  logic [1:0]       new_restart;
  logic [1:0]       caught;
  logic [1:0]       stopped;
  logic [1:0]       head_restart;
  logic [1:0]       popped_free;
  logic [1:0]       referenced;
  logic [1:0]       setting;
  logic [1:0][13:0] own_low;
  logic [1:0][13:0] origin_low;
  logic [1:0][13:0] continued;
  logic [1:0][13:0] from_reference;
  logic [13:0]      from_partner;
  logic [1:0]       stored;
  logic [1:0]       near_reference;
  logic             near_partner;
  logic             reference_fresh;
  logic [1:0]       free_ready;
  logic [1:0]       watch_hold;
  logic [1:0][15:0] watch_room;
  logic [1:0]       crowded;
  logic             held;
  logic             held_track;
  logic             partner_track;
  logic             in_window;

  // tape clock, 0.98 bit per core cycle at equal sample and core periods; its carry is registered
  assign fraction_sum = {1'b0, tape_fraction} + {1'b0, TAPE_RATE};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tape_fraction <= '0;
      tick <= 1'b0;
      tick_before <= 1'b0;
    end else begin
      tape_fraction <= fraction_sum[11:0];
      tick <= fraction_sum[12];
      tick_before <= tick;
    end
  end

  // words from the partition are judged one cycle after they arrive, with the place that the arrival
  // cycle gives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= '0;
      arrived_restart <= 1'b0;
      arrived_head <= '0;
    end else begin
      arrived <= clear ? 2'b00 : arrival;
      arrived_restart <= arrival_restart;
      for (int t = 0; t < 2; t++) begin
        arrived_head[t] <= !clear && arrival[t] && waiting[t] >= HEAD_CYCLES;
      end
    end
  end

  // each track's place is kept as the bits by which the last bit that it consumed lies behind the tape
  // clock; a word that arrives after the detector waited for it ends at the tape clock
  assign difference = behind[0] - behind[1];
  assign from_partner = continued[1] - continued[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_partner <= 1'b0;
      reference_fresh <= 1'b0;
    end else begin
      near_partner <= $signed(from_partner) >= -MATCH_BITS && $signed(from_partner) <= MATCH_BITS;
      reference_fresh <= !clear && setting != 2'b00;
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_track
    assign unconsumed[t] = {buffered[t], 5'd0} - {5'd0, buffered[t]} + {3'd0, remaining[t]};
    // the place before this cycle's consumption, so that the late advance only selects
    assign base[t] = (at_head[t] ? anchor[t]
                    : popped[t] ? origin_low[t]
                    : shifting[t] ? behind[t] - shift
                    : behind[t]) + {13'd0, tick};
    assign at_head[t] = arrived_head[t];
    assign new_restart[t] = arrived[t] && arrived_restart && !arrived_head[t];
    assign caught[t] = waiting[t] != 7'd0 || since_head[t] < CAUGHT_CYCLES;
    assign stopped[t] = waiting[t] >= STOPPED_CYCLES;
    assign lag[t] = behind[t] - {6'd0, unconsumed[t]};
    assign head_restart[t] = at_head[t] && arrived_restart;
    assign popped_free[t] = popped[t] && popped_placed[t];

    // the partition stores an overflow's restart word in the slot that the first read of the full buffer
    // frees, behind the 127 words still in it; a restart word sooner after that read was stored before,
    // at a group reset, and a stop's length had made the buffer look full
    assign free_ready[t] = free_valid[t] && free_count[t] >= FREE_FIRST;

    // a restart word taken behind a backlog without an overflow lies where the partner's restart word of
    // the same group reset lies, since both tracks restart in the same sample cycles. The first of the
    // two keeps its own place, which leaves the stop's or the reset's bits ahead of it until a word
    // reaches the head; of two taken in one cycle, track A's is the first. Both words of one reset
    // follow their old streams within a word of each other, which tells them from another reset's. An
    // estimated place cannot tell an overflow, whose restart word follows dropped words, so a restart word
    // on it is placed only from the partner's
    assign continued[t] = behind[t] + (head_restart[t] ? 14'd0 : 14'd2);
    assign from_reference[t] = continued[t] - reference_continued;

    // the places are compared one cycle ahead, which moves them by at most one step of the detector;
    // a reference set in the last cycle is compared as the partner's place was then
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        near_reference[t] <= 1'b0;
      end else begin
        near_reference[t] <= $signed(from_reference[t]) >= -MATCH_BITS && $signed(from_reference[t]) <= MATCH_BITS;
      end
    end

    assign stored[t] = reference_valid && reference_track != t
                       && (!placed[t] || (reference_fresh ? near_partner : near_reference[t]));
    assign referenced[t] = popped[t] && !popped_placed[t]
                           && (stored[t] || t == 1 && setting[0] && (!placed[1] || near_partner));
    assign setting[t] = head_restart[t] || popped[t] && !popped_placed[t] && !referenced[t] && placed[t] && !estimated[t];
    assign own_low[t] = head_restart[t] ? anchor[t] - 14'd2 : popped_free[t] ? free_behind[t] - 14'd2 : behind[t];
    assign origin_low[t] = !referenced[t] ? own_low[t] : stored[t] ? reference - 14'd2 : own_low[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting[t] <= '0;
        since_head[t] <= '1;
      end else if (clear) begin
        waiting[t] <= '0;
        since_head[t] <= '1;
      end else begin
        waiting[t] <= !idle[t] ? 7'd0 : waiting[t] + {6'd0, waiting[t] != 7'h7f};
        since_head[t] <= at_head[t] ? 6'd0 : since_head[t] + {5'd0, since_head[t] != 6'h3f};
      end
    end

    // a restart word starts a new stream: at the head it is placed on arrival, and after an overflow
    // it is placed, once the detector takes it, from the first read of the full buffer, behind which the
    // partition stored it; a track placed at the head while its partner works off a backlog moves the
    // partner by the same amount one cycle later, so that their distance stays what the consumed bits give
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        anchor[t] <= '0;
      end else begin
        anchor[t] <= {13'd0, tick} + WORD_BITS + {9'd0, remaining[t]};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        behind[t] <= '0;
        placed[t] <= 1'b0;
        pending[t] <= 1'b0;
        pending_placed[t] <= 1'b0;
        estimated[t] <= 1'b0;
      end else if (clear) begin
        placed[t] <= 1'b0;
        pending[t] <= 1'b0;
        estimated[t] <= 1'b0;
      end else begin
        behind[t] <= advance[t] ? base[t] - 14'd2 : base[t];
        if (at_head[t]) begin
          placed[t] <= 1'b1;
        end else if (popped[t]) begin
          placed[t] <= popped_placed[t] || referenced[t] || placed[t] && !estimated[t];
        end
        if (at_head[t] || popped_free[t] || shifting[t]) begin
          estimated[t] <= 1'b0;
        end else if (referenced[t]) begin
          estimated[t] <= stored[t] ? reference_estimated : !head_restart[0];
        end else if (popped[t]) begin
          estimated[t] <= 1'b1;
        end
        if (restarted[t]) begin
          pending[t] <= pending[t] && new_restart[t];
          pending_placed[t] <= 1'b0;
        end else if (new_restart[t]) begin
          pending[t] <= 1'b1;
          pending_placed[t] <= free_ready[t] && !pending[t];
        end
      end
    end

    // a restart word that was not at the head is placed one cycle after the detector took it
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        popped[t] <= 1'b0;
        popped_placed[t] <= 1'b0;
      end else begin
        popped[t] <= !clear && restarted[t] && (pending[t] || new_restart[t]);
        popped_placed[t] <= pending[t] ? pending_placed[t] && !new_restart[t] : free_ready[t];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shifting[t] <= 1'b0;
      end else begin
        shifting[t] <= !clear && at_head[1-t] && !arrived_restart && placed[1-t] && placed[t] && !caught[t];
      end
    end

    // overflow watch. Only an exact place can start it, but once started it counts words and tape bits
    // from its read alone, so it runs on through restart words that arrive before its slot and through
    // the places that they leave. A word at the head shows that the buffer was not full.
    assign watch_hold[t] = !placed[t] || estimated[t] || pending[t] || popped[t] || (arrived[t] && arrived_restart);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        full_seen[t] <= 1'b0;
        free_valid[t] <= 1'b0;
        free_behind[t] <= '0;
        free_count[t] <= '0;
      end else if (clear || at_head[t] || popped_free[t] || (watch_hold[t] && !free_valid[t])) begin
        full_seen[t] <= 1'b0;
        free_valid[t] <= 1'b0;
        free_behind[t] <= free_behind[t] + {13'd0, tick};
      end else if (arrived[t] && full_seen[t] && !free_valid[t]) begin
        full_seen[t] <= 1'b0;
        free_valid[t] <= 1'b1;
        free_behind[t] <= FREE_BITS + {13'd0, tick_before} + {13'd0, tick};
        free_count[t] <= '0;
      end else begin
        full_seen[t] <= !watch_hold[t] && (full_seen[t] || (!lag[t][13] && lag[t] >= FULL_BITS));
        free_behind[t] <= free_behind[t] + {13'd0, tick};
        if (arrived[t] && free_valid[t]) begin
          free_count[t] <= free_count[t] + 8'd1;
          free_valid[t] <= free_count[t] != FREE_WORDS - 8'd1;
        end
      end
    end

    // the buffer was full at the watch's read, so the watch also gives its room, from the words read and
    // the tape bits since then. A held mark is dropped while the room still covers the input buffer's 5
    // words worked off before eb_ready rises, the read and the pointer's synchronizer, about 100 bits of
    // tape, and the packer's partial word, so that the hold cannot overflow the buffer again.
    assign watch_room[t] = {3'd0, free_count[t], 5'd0} - {8'd0, free_count[t]} + 16'd31 - {2'd0, free_behind[t]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        crowded[t] <= 1'b0;
      end else begin
        crowded[t] <= free_valid[t] && $signed(watch_room[t]) < ROOM_BITS;
      end
    end

    // distances are judged one cycle late, which moves them by at most one step
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ahead[t] <= 1'b0;
        late[t] <= 1'b0;
      end else begin
        ahead[t] <= t == 0 ? $signed(difference) < -WINDOW_BITS : $signed(difference) > WINDOW_BITS;
        late[t] <= $signed(behind[t]) > WINDOW_BITS;
      end
    end
  end

  // place of the first restart word of a group reset, for the partner's
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= '0;
      reference_continued <= '0;
      reference_valid <= 1'b0;
      reference_track <= 1'b0;
      reference_estimated <= 1'b0;
    end else if (clear) begin
      reference_valid <= 1'b0;
    end else if (setting != 2'b00) begin
      reference <= own_low[setting[0] ? 0 : 1] + 14'd2 + {13'd0, tick};
      reference_continued <= continued[setting[0] ? 0 : 1] + {13'd0, tick};
      reference_valid <= setting != 2'b11 && !referenced[1];
      reference_track <= !setting[0];
      reference_estimated <= setting[0] ? !head_restart[0] : !head_restart[1];
    end else begin
      reference <= reference + {13'd0, tick};
      reference_continued <= reference_continued + {13'd0, tick};
      if (referenced != 2'b00) begin
        reference_valid <= 1'b0;
      end
    end
  end

  // the partner's shift, applied one cycle after the placement at the head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (arrived != 2'b00) begin
      shift <= behind[arrived[1]] - anchor[arrived[1]];
    end
  end

  // pairing window: ahead[t] is set while track t's place lies more than W beyond its partner's
  assign held = found[0] != found[1];
  assign held_track = found[1];
  assign partner_track = !held_track;
  assign in_window = ahead == 2'b00;

  assign start = found == 2'b11 && placed == 2'b11 && in_window && half_free;

  // a mark is dropped once the partner has read W past it, or when it cannot pair: its own track is
  // not placed, the partner's stream has stopped, or of two marks it is the one more than W behind. A
  // held mark is also dropped when its buffer is about to overflow again after an overflow.
  always_comb begin
    drop = 2'b00;
    if (found == 2'b11) begin
      if (placed != 2'b11) begin
        drop = ~placed;
      end else if (!in_window) begin
        drop = ~ahead;
      end
    end else if (held) begin
      if (!placed[held_track] || crowded[held_track]
          || (placed[partner_track] ? stopped[partner_track] || ahead[partner_track] : late[held_track])) begin
        drop = found;
      end
    end
  end

  // a restart mark inside one track's payload ends the partner's frame as well
  assign abandon = {lost[0], lost[1]};
  assign pair_abandon = lost[0] || lost[1];

  // lock lasts from the first aligned pair until either track returns to search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      drop_event <= 1'b0;
    end else if (clear) begin
      locked <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      drop_event <= locked && leaving != 2'b00;
      if (start) begin
        locked <= 1'b1;
      end else if (leaving != 2'b00) begin
        locked <= 1'b0;
      end
    end
  end

endmodule
