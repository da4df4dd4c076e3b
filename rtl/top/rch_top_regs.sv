module rch_top_regs (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,

  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic [2:0] sync_tolerance,
  output logic       core_command,
  input  logic [3:0] locked,
  input  logic [3:0] drop_event
);

  localparam logic [7:0] TOP_ID = 8'hD8;
  localparam logic [7:0] ADDRESS_TOP_ID = 8'h00;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h01;
  localparam logic [7:0] ADDRESS_SYNC_TOL = 8'h02;
  localparam logic [7:0] ADDRESS_LOCK_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_DROP_STATUS = 8'h04;

  logic [7:0] reg_address;
  logic       reg_write;
  logic [7:0] reg_write_data;
  logic [7:0] reg_read_data;
  logic       reg_error;

  logic [3:0][2:0] tolerance_entries;
  logic [1:0] tolerance_index;
  logic [2:0] tolerance_ring;
  logic       tolerance_toggle;
  logic       tolerance_seen;
  logic       command_toggle;
  logic [3:0] drop_flag;
  logic [3:0] drop_seen;
  logic [3:0] drop_ring;
  logic [3:0] locked_ring;
  logic [3:0] drop_toggle;
  logic       command_toggle_core;
  logic       command_seen;

  rch_ring_node u_node (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .node_id(3'd4),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .reg_address(reg_address),
    .reg_write(reg_write),
    .reg_read(),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_error(reg_error)
  );

  // register map
  always_comb begin
    case (reg_address)
      ADDRESS_TOP_ID: reg_read_data = TOP_ID;
      ADDRESS_SYNC_TOL: reg_read_data = {5'd0, tolerance_ring};
      ADDRESS_LOCK_STATUS: reg_read_data = {4'd0, locked_ring};
      ADDRESS_DROP_STATUS: reg_read_data = {4'd0, drop_flag};
      default: reg_read_data = 8'h00;
    endcase
  end

  assign reg_error = reg_address > ADDRESS_DROP_STATUS
                  || (reg_write && (reg_address == ADDRESS_TOP_ID || reg_address == ADDRESS_LOCK_STATUS));

  // ring side
  rch_mailbox_send #(
    .WIDTH(3),
    .RESET_VALUE(3'd3)
  ) u_tolerance_send (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .write(reg_write && reg_address == ADDRESS_SYNC_TOL),
    .write_data(reg_write_data[2:0]),
    .seen(tolerance_seen),
    .entries(tolerance_entries),
    .index(tolerance_index),
    .toggle(tolerance_toggle),
    .value(tolerance_ring)
  );

  rch_sync_2ff #(
    .WIDTH(4)
  ) u_locked_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(locked),
    .q(locked_ring)
  );

  rch_sync_2ff #(
    .WIDTH(4)
  ) u_drop_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(drop_toggle),
    .q(drop_ring)
  );

  // a new drop in the same cycle as a write of 1 leaves the flag set
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      command_toggle <= 1'b0;
      drop_flag <= '0;
      drop_seen <= '0;
    end else begin
      drop_seen <= drop_ring;
      if (reg_write && reg_address == ADDRESS_COMMAND && reg_write_data[0]) begin
        command_toggle <= !command_toggle;
      end
      if (reg_write && reg_address == ADDRESS_DROP_STATUS) begin
        drop_flag <= (drop_flag & ~reg_write_data[3:0]) | (drop_ring ^ drop_seen);
      end else begin
        drop_flag <= drop_flag | (drop_ring ^ drop_seen);
      end
    end
  end

  // core side, reset only at power-on
  rch_mailbox_receive #(
    .WIDTH(3),
    .RESET_VALUE(3'd3)
  ) u_tolerance_receive (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .entries(tolerance_entries),
    .index(tolerance_index),
    .toggle(tolerance_toggle),
    .seen(tolerance_seen),
    .value(sync_tolerance)
  );

  rch_sync_2ff u_command_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(command_toggle),
    .q(command_toggle_core)
  );

  assign core_command = command_toggle_core != command_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_seen <= 1'b0;
      drop_toggle <= '0;
    end else begin
      command_seen <= command_toggle_core;
      drop_toggle <= drop_toggle ^ drop_event;
    end
  end

endmodule
