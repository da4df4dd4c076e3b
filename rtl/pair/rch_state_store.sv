module rch_state_store #(
  parameter int OWN_TAPS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        save_active,
  input  logic        restore_active,
  input  logic        restore_from_slot,
  input  logic [2:0]  slot,
  input  logic [7:0]  init_main,
  input  logic [7:0]  init_freq,
  output logic        done,
  output logic [1:0]  state_word_select,
  input  logic [63:0] state_word_a,
  input  logic [63:0] state_word_b,
  output logic        state_load_a,
  output logic        state_load_b,
  output logic [1:0]  state_load_select,
  output logic [63:0] state_load_data
);

  localparam logic [2:0] WORDS = 3'd6;
  localparam logic [2:0] LAST_WORD = 3'd5;
  localparam int MAIN_FIELD = (OWN_TAPS - 1) / 2;
  localparam int MAIN_WORD = MAIN_FIELD / 4;
  localparam int MAIN_LSB = 16 * (MAIN_FIELD % 4);
  localparam int FREQ_WORD = 10 / 4;
  localparam int FREQ_LSB = 16 * (10 % 4);
  localparam logic [15:0] FREQ_CENTRE = 16'hFAE1;

  logic [2:0]  word;
  logic        issuing;
  logic        sram_enable;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;
  logic        read_pending;
  logic [2:0]  read_index;
  logic [63:0] read_word;
  logic        load_pending;
  logic [2:0]  load_index;
  logic [16:0] init_frequency_sum;
  logic [15:0] init_frequency;
  logic [63:0] init_word;

  // word sequence, track a in words 0 to 2 and track b in 3 to 5
  assign issuing = (save_active || restore_active) && word != WORDS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 3'd0;
    end else if (!save_active && !restore_active) begin
      word <= 3'd0;
    end else if (issuing) begin
      word <= word + 3'd1;
    end
  end

  assign state_word_select = (word >= 3'd3) ? 2'(word - 3'd3) : word[1:0];

  // slot memory
  assign sram_enable = issuing && (save_active || restore_from_slot);
  assign sram_address = {slot, 2'b00, word};
  assign sram_write_data = (word >= 3'd3) ? state_word_b : state_word_a;

  rch_sram_sp256x64 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(save_active),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  // restore pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_index <= 3'd0;
      load_pending <= 1'b0;
      load_index <= 3'd0;
    end else begin
      read_pending <= restore_active && issuing;
      read_index <= word;
      load_pending <= read_pending;
      load_index <= read_index;
    end
  end

  // the read data goes straight into a register because of the macro's slow access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 64'h0;
    end else begin
      read_word <= sram_read_data;
    end
  end

  // initial values for a slot that was never saved; the step saturates where the sum carries out
  assign init_frequency_sum = {1'b0, FREQ_CENTRE} + {{5{init_freq[7]}}, init_freq, 4'h0};
  assign init_frequency = init_frequency_sum[16] ? 16'hFFFF : init_frequency_sum[15:0];

  always_comb begin
    init_word = 64'h0;
    if (state_load_select == 2'(MAIN_WORD)) begin
      init_word[MAIN_LSB+:16] = {2'b00, init_main, 6'b000000};
    end
    if (state_load_select == 2'(FREQ_WORD)) begin
      init_word[FREQ_LSB+:16] = init_frequency;
    end
  end

  assign state_load_a = load_pending && load_index < 3'd3;
  assign state_load_b = load_pending && load_index >= 3'd3;
  assign state_load_select = (load_index >= 3'd3) ? 2'(load_index - 3'd3) : load_index[1:0];
  assign state_load_data = restore_from_slot ? read_word : init_word;

  assign done = (save_active && word == LAST_WORD) || (load_pending && load_index == LAST_WORD);

endmodule
