module rch_pair_regs #(
  parameter int OWN_TAPS = 5
) (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [1:0] grp_id,
  input  logic [7:0] reg_address,
  input  logic       reg_write,
  input  logic [7:0] reg_write_data,
  output logic [7:0] reg_read_data,
  output logic       reg_error,

  input  logic       sample_clk,
  input  logic       sample_rst_n,
  output logic       soft_reset_request,
  output logic [7:0] slot_clear,
  output logic [2:0] save_slot,
  output logic [2:0] restore_slot,
  input  logic       gate_enable,
  input  logic [7:0] slot_valid,
  input  logic       restore_from_slot,
  input  logic       state_loaded,

  input  logic       gated_clk,
  input  logic       gated_rst_n,
  input  logic [1:0] dropped,
  output logic [3:0] lms_shift,
  output logic       lms_freeze,
  output logic [3:0] kp_shift,
  output logic [3:0] ki_shift,
  output logic [7:0] init_main,
  output logic [7:0] init_freq
);

  localparam logic [7:0] PAIR_ID = 8'h00;
  localparam logic [7:0] COMMAND = 8'h01;
  localparam logic [7:0] SAVE_SLOT = 8'h02;
  localparam logic [7:0] RESTORE_SLOT = 8'h03;
  localparam logic [7:0] SLOT_VALID = 8'h04;
  localparam logic [7:0] LMS_CONFIG = 8'h05;
  localparam logic [7:0] LOOP_CONFIG = 8'h06;
  localparam logic [7:0] INIT_MAIN = 8'h07;
  localparam logic [7:0] INIT_FREQ = 8'h08;
  localparam logic [7:0] STATUS = 8'h09;

  localparam logic [4:0] LMS_CONFIG_DEFAULT = 5'h07;
  localparam logic [7:0] LOOP_CONFIG_DEFAULT = 8'h91;
  localparam logic [7:0] INIT_MAIN_DEFAULT = 8'h80;
  localparam logic [7:0] INIT_FREQ_DEFAULT = 8'h00;

  logic [3:0][2:0] save_slot_entries;
  logic [3:0][2:0] restore_slot_entries;
  logic [3:0][4:0] lms_config_entries;
  logic [3:0][7:0] loop_config_entries;
  logic [3:0][7:0] init_main_entries;
  logic [3:0][7:0] init_freq_entries;

  logic [1:0]  save_slot_index;
  logic [1:0]  restore_slot_index;
  logic [1:0]  lms_config_index;
  logic [1:0]  loop_config_index;
  logic [1:0]  init_main_index;
  logic [1:0]  init_freq_index;

  logic [2:0]  save_slot_ring;
  logic [2:0]  restore_slot_ring;
  logic [4:0]  lms_config_ring;
  logic [7:0]  loop_config_ring;
  logic [7:0]  init_main_ring;
  logic [7:0]  init_freq_ring;

  logic        command_toggle;
  logic        save_slot_toggle;
  logic        restore_slot_toggle;
  logic        lms_config_toggle;
  logic        loop_config_toggle;
  logic        init_main_toggle;
  logic        init_freq_toggle;
  logic [7:0]  slot_valid_toggle;
  logic [1:0]  status_toggle;

  logic        command_update;
  logic [7:0]  slot_valid_update;
  logic [1:0]  status_update;

  logic        save_slot_seen;
  logic        restore_slot_seen;
  logic        lms_config_seen;
  logic        loop_config_seen;
  logic        init_main_seen;
  logic        init_freq_seen;
  logic [7:0]  slot_valid_seen;
  logic [1:0]  status_seen;

  logic [12:0] status_sync;
  logic [7:0]  slot_valid_ring;
  logic [4:0]  status_ring;

  logic [4:0]  lms_config;
  logic [7:0]  loop_config;
  logic [1:0]  overflow;

  // soft reset toggle
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      command_toggle <= 1'b0;
    end else if (reg_write && reg_address == COMMAND) begin
      command_toggle <= command_toggle ^ reg_write_data[0];
    end
  end

  // configuration mailboxes
  rch_mailbox_send #(
    .WIDTH(3)
  ) u_save_slot_send (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .write(reg_write && reg_address == SAVE_SLOT),
    .write_data(reg_write_data[2:0]),
    .seen(save_slot_seen),
    .entries(save_slot_entries),
    .index(save_slot_index),
    .toggle(save_slot_toggle),
    .value(save_slot_ring)
  );

  rch_mailbox_send #(
    .WIDTH(3)
  ) u_restore_slot_send (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .write(reg_write && reg_address == RESTORE_SLOT),
    .write_data(reg_write_data[2:0]),
    .seen(restore_slot_seen),
    .entries(restore_slot_entries),
    .index(restore_slot_index),
    .toggle(restore_slot_toggle),
    .value(restore_slot_ring)
  );

  rch_mailbox_send #(
    .WIDTH(5),
    .RESET_VALUE(LMS_CONFIG_DEFAULT)
  ) u_lms_config_send (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .write(reg_write && reg_address == LMS_CONFIG),
    .write_data(reg_write_data[4:0]),
    .seen(lms_config_seen),
    .entries(lms_config_entries),
    .index(lms_config_index),
    .toggle(lms_config_toggle),
    .value(lms_config_ring)
  );

  rch_mailbox_send #(
    .WIDTH(8),
    .RESET_VALUE(LOOP_CONFIG_DEFAULT)
  ) u_loop_config_send (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .write(reg_write && reg_address == LOOP_CONFIG),
    .write_data(reg_write_data),
    .seen(loop_config_seen),
    .entries(loop_config_entries),
    .index(loop_config_index),
    .toggle(loop_config_toggle),
    .value(loop_config_ring)
  );

  rch_mailbox_send #(
    .WIDTH(8),
    .RESET_VALUE(INIT_MAIN_DEFAULT)
  ) u_init_main_send (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .write(reg_write && reg_address == INIT_MAIN),
    .write_data(reg_write_data),
    .seen(init_main_seen),
    .entries(init_main_entries),
    .index(init_main_index),
    .toggle(init_main_toggle),
    .value(init_main_ring)
  );

  rch_mailbox_send #(
    .WIDTH(8),
    .RESET_VALUE(INIT_FREQ_DEFAULT)
  ) u_init_freq_send (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .write(reg_write && reg_address == INIT_FREQ),
    .write_data(reg_write_data),
    .seen(init_freq_seen),
    .entries(init_freq_entries),
    .index(init_freq_index),
    .toggle(init_freq_toggle),
    .value(init_freq_ring)
  );

  // clears, one toggle per flag
  rch_clear_send #(
    .WIDTH(8)
  ) u_slot_valid_send (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .write(reg_write && reg_address == SLOT_VALID),
    .write_data(reg_write_data),
    .seen(slot_valid_seen),
    .toggle(slot_valid_toggle)
  );

  rch_clear_send #(
    .WIDTH(2)
  ) u_status_send (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .write(reg_write && reg_address == STATUS),
    .write_data(reg_write_data[2:1]),
    .seen(status_seen),
    .toggle(status_toggle)
  );

  // status into the ring domain
  rch_sync_2ff #(
    .WIDTH(13)
  ) u_status_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d({state_loaded, restore_from_slot, overflow, gate_enable, slot_valid}),
    .q(status_sync)
  );

  assign slot_valid_ring = status_sync[7:0];
  assign status_ring = {status_sync[12:9], !status_sync[8]};

  // register map
  always_comb begin
    case (reg_address)
      PAIR_ID: reg_read_data = {4'(OWN_TAPS), 2'b00, grp_id};
      SAVE_SLOT: reg_read_data = {5'b00000, save_slot_ring};
      RESTORE_SLOT: reg_read_data = {5'b00000, restore_slot_ring};
      SLOT_VALID: reg_read_data = slot_valid_ring;
      LMS_CONFIG: reg_read_data = {3'b000, lms_config_ring};
      LOOP_CONFIG: reg_read_data = loop_config_ring;
      INIT_MAIN: reg_read_data = init_main_ring;
      INIT_FREQ: reg_read_data = init_freq_ring;
      STATUS: reg_read_data = {3'b000, status_ring};
      default: reg_read_data = 8'h00;
    endcase
  end

  assign reg_error = reg_address > STATUS || (reg_write && reg_address == PAIR_ID);

  // ungated sample side, for the stop controller
  rch_toggle_event u_command_event (
    .clk(sample_clk),
    .rst_n(sample_rst_n),
    .toggle(command_toggle),
    .update(command_update),
    .seen()
  );

  rch_toggle_event #(
    .WIDTH(8)
  ) u_slot_valid_event (
    .clk(sample_clk),
    .rst_n(sample_rst_n),
    .toggle(slot_valid_toggle),
    .update(slot_valid_update),
    .seen(slot_valid_seen)
  );

  assign soft_reset_request = command_update;
  assign slot_clear = slot_valid_update;

  rch_mailbox_receive #(
    .WIDTH(3)
  ) u_save_slot_receive (
    .clk(sample_clk),
    .rst_n(sample_rst_n),
    .entries(save_slot_entries),
    .index(save_slot_index),
    .toggle(save_slot_toggle),
    .seen(save_slot_seen),
    .value(save_slot)
  );

  rch_mailbox_receive #(
    .WIDTH(3)
  ) u_restore_slot_receive (
    .clk(sample_clk),
    .rst_n(sample_rst_n),
    .entries(restore_slot_entries),
    .index(restore_slot_index),
    .toggle(restore_slot_toggle),
    .seen(restore_slot_seen),
    .value(restore_slot)
  );

  // gated sample side, for the datapath
  rch_mailbox_receive #(
    .WIDTH(5),
    .RESET_VALUE(LMS_CONFIG_DEFAULT)
  ) u_lms_config_receive (
    .clk(gated_clk),
    .rst_n(gated_rst_n),
    .entries(lms_config_entries),
    .index(lms_config_index),
    .toggle(lms_config_toggle),
    .seen(lms_config_seen),
    .value(lms_config)
  );

  rch_mailbox_receive #(
    .WIDTH(8),
    .RESET_VALUE(LOOP_CONFIG_DEFAULT)
  ) u_loop_config_receive (
    .clk(gated_clk),
    .rst_n(gated_rst_n),
    .entries(loop_config_entries),
    .index(loop_config_index),
    .toggle(loop_config_toggle),
    .seen(loop_config_seen),
    .value(loop_config)
  );

  rch_mailbox_receive #(
    .WIDTH(8),
    .RESET_VALUE(INIT_MAIN_DEFAULT)
  ) u_init_main_receive (
    .clk(gated_clk),
    .rst_n(gated_rst_n),
    .entries(init_main_entries),
    .index(init_main_index),
    .toggle(init_main_toggle),
    .seen(init_main_seen),
    .value(init_main)
  );

  rch_mailbox_receive #(
    .WIDTH(8),
    .RESET_VALUE(INIT_FREQ_DEFAULT)
  ) u_init_freq_receive (
    .clk(gated_clk),
    .rst_n(gated_rst_n),
    .entries(init_freq_entries),
    .index(init_freq_index),
    .toggle(init_freq_toggle),
    .seen(init_freq_seen),
    .value(init_freq)
  );

  rch_toggle_event #(
    .WIDTH(2)
  ) u_status_event (
    .clk(gated_clk),
    .rst_n(gated_rst_n),
    .toggle(status_toggle),
    .update(status_update),
    .seen(status_seen)
  );

  assign lms_shift = lms_config[3:0];
  assign lms_freeze = lms_config[4];
  assign kp_shift = loop_config[3:0];
  assign ki_shift = loop_config[7:4];

  // overflow flags, where a new overflow wins over a ring clear
  always_ff @(posedge gated_clk or negedge gated_rst_n) begin
    if (!gated_rst_n) begin
      overflow <= 2'b00;
    end else begin
      overflow <= (overflow & ~status_update) | dropped;
    end
  end

endmodule
