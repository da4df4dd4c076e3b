module rch_stop_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clock_stable,
  input  logic       soft_reset_request,
  input  logic [7:0] slot_clear,
  input  logic [2:0] save_slot,
  input  logic [2:0] restore_slot,
  input  logic       store_done,
  output logic       gate_enable,
  output logic       group_release,
  output logic       save_active,
  output logic       restore_active,
  output logic [2:0] active_slot,
  output logic       restore_from_slot,
  output logic [7:0] slot_valid,
  output logic       state_loaded
);

  typedef enum logic [2:0] {
    STOPPED,
    RELEASE,
    WAIT,
    RESTORE,
    RUN,
    SAVE,
    CLOSE,
    SOFT_RESET
  } state_t;

  localparam logic [2:0] RELEASE_LAST_STEP = 3'd2;
  localparam logic [2:0] WAIT_LAST_STEP = 3'd3;
  localparam logic [2:0] SOFT_RESET_LAST_STEP = 3'd3;

  state_t     state;
  logic [2:0] step;
  logic       stable;
  logic       soft_reset_pending;
  logic [7:0] slot_set;
  logic [4:0] open_cycles_after_stop;

  rch_sync_2ff u_stable_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(clock_stable),
    .q(stable)
  );

  assign save_active = state == SAVE;
  assign restore_active = state == RESTORE;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STOPPED;
      step <= 3'd0;
      gate_enable <= 1'b0;
      group_release <= 1'b1;
      active_slot <= 3'd0;
      restore_from_slot <= 1'b0;
      state_loaded <= 1'b0;
    end else begin
      step <= step + 3'd1;
      case (state)
        STOPPED: begin
          if (stable) begin
            state <= RELEASE;
            step <= 3'd0;
          end
        end
        RELEASE: begin
          if (!stable) begin
            state <= STOPPED;
            group_release <= 1'b0;
          end else if (step == 3'd0) begin
            group_release <= 1'b1;
          end else if (step == RELEASE_LAST_STEP) begin
            state <= WAIT;
            step <= 3'd0;
            gate_enable <= 1'b1;
          end
        end
        WAIT: begin
          if (!stable) begin
            state <= CLOSE;
            gate_enable <= 1'b0;
          end else if (step == WAIT_LAST_STEP) begin
            state <= RESTORE;
            active_slot <= restore_slot;
            restore_from_slot <= slot_valid[restore_slot];
          end
        end
        RESTORE: begin
          if (!stable) begin
            state <= CLOSE;
            gate_enable <= 1'b0;
          end else if (store_done) begin
            state <= RUN;
            state_loaded <= 1'b1;
          end
        end
        RUN: begin
          if (!stable) begin
            state <= SAVE;
            active_slot <= save_slot;
          end else if (soft_reset_pending) begin
            state <= SOFT_RESET;
            step <= 3'd0;
            gate_enable <= 1'b0;
          end
        end
        SAVE: begin
          if (store_done) begin
            state <= CLOSE;
            gate_enable <= 1'b0;
          end
        end
        CLOSE: begin
          state <= STOPPED;
          group_release <= 1'b0;
          state_loaded <= 1'b0;
        end
        SOFT_RESET: begin
          if (!stable) begin
            state <= STOPPED;
            group_release <= 1'b0;
            state_loaded <= 1'b0;
          end else if (step == 3'd0) begin
            group_release <= 1'b0;
            state_loaded <= 1'b0;
          end else if (step == SOFT_RESET_LAST_STEP) begin
            state <= RELEASE;
            step <= 3'd0;
          end
        end
      endcase
    end
  end

  // a soft reset waits for a save or restore to end and is absorbed while the gate is closed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset_pending <= 1'b0;
    end else begin
      soft_reset_pending <= gate_enable && (soft_reset_pending || soft_reset_request);
    end
  end

  // slot valid flags, where the save's set wins over a ring clear
  assign slot_set = (save_active && store_done) ? 8'(1) << active_slot : 8'h00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 8'h00;
    end else begin
      slot_valid <= (slot_valid & ~slot_clear) | slot_set;
    end
  end

  // the front end keeps the clock for 32 cycles after the fall, of which the
  // synchronizer takes up to 3 and the gate's latch 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_cycles_after_stop <= 5'd0;
    end else begin
      if (stable || !gate_enable) begin
        open_cycles_after_stop <= 5'd0;
      end else begin
        open_cycles_after_stop <= open_cycles_after_stop + 5'd1;
      end
      assert (open_cycles_after_stop + 6'd4 <= 6'd32);
    end
  end

endmodule
