// One-hot decode of a 7-bit slot number, from an 8-way and a 16-way predecode
module rtu_decode (
  input  logic valid,
  input  logic [6:0] slot,
  output logic [127:0] onehot
);

  logic [7:0] high;
  logic [15:0] low;

  for (genvar h = 0; h < 8; h++) begin : g_high
    assign high[h] = valid && slot[6:4] == 3'(h);
  end

  for (genvar l = 0; l < 16; l++) begin : g_low
    assign low[l] = slot[3:0] == 4'(l);
  end

  for (genvar s = 0; s < 128; s++) begin : g_slot
    assign onehot[s] = high[s / 16] && low[s % 16];
  end

endmodule
