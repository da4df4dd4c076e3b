module rch_init_step_saturate (
  input  logic [15:0] wrapped_field,
  input  logic [7:0]  init_freq,
  input  logic        restore_from_slot,
  input  logic [1:0]  state_load_select,
  output logic [15:0] load_field
);

  localparam logic [15:0] FREQ_CENTRE = 16'hFAE1;
  localparam logic [1:0] FREQ_WORD = 2'd2;

  logic [16:0] init_frequency_sum;
  logic        saturate;

  // the patched sum; its lower bits are already on the state store's outputs, so only the carry is new
  assign init_frequency_sum = {1'b0, FREQ_CENTRE} + {{5{init_freq[7]}}, init_freq, 4'h0};

  // the frequency field of an initial word, where the state store sends it
  assign saturate = init_frequency_sum[16] && !restore_from_slot && state_load_select == FREQ_WORD;
  assign load_field = wrapped_field | {16{saturate}};

endmodule
