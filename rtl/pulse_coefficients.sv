// ----------------------------------------------------------------------------
// pulse_coefficients.sv : polyphase pulse coefficient table
// ----------------------------------------------------------------------------

module pulse_coefficients (
  input  logic [3:0]  fraction,
  output logic [79:0] coefficients
);

  // c[mu][i], tap i in bits 10i+9:10i
  localparam logic signed [9:0] TABLE [0:15][0:7] = '{
    '{-10'sd32, -10'sd20,  10'sd142,  10'sd256,  10'sd142, -10'sd20,  -10'sd32,  10'sd13},
    '{-10'sd29, -10'sd25,  10'sd130,  10'sd255,  10'sd154, -10'sd14,  -10'sd34,  10'sd12},
    '{-10'sd25, -10'sd30,  10'sd118,  10'sd254,  10'sd165, -10'sd7,   -10'sd37,  10'sd10},
    '{-10'sd22, -10'sd34,  10'sd106,  10'sd251,  10'sd176,  10'sd1,   -10'sd39,  10'sd8},
    '{-10'sd19, -10'sd38,  10'sd94,   10'sd248,  10'sd187,  10'sd9,   -10'sd41,  10'sd6},
    '{-10'sd15, -10'sd40,  10'sd82,   10'sd243,  10'sd197,  10'sd18,  -10'sd43,  10'sd4},
    '{-10'sd12, -10'sd42,  10'sd71,   10'sd237,  10'sd207,  10'sd28,  -10'sd44,  10'sd1},
    '{-10'sd8,  -10'sd43,  10'sd59,   10'sd231,  10'sd215,  10'sd38,  -10'sd44, -10'sd2},
    '{-10'sd5,  -10'sd44,  10'sd48,   10'sd224,  10'sd224,  10'sd48,  -10'sd44, -10'sd5},
    '{-10'sd2,  -10'sd44,  10'sd38,   10'sd215,  10'sd231,  10'sd59,  -10'sd43, -10'sd8},
    '{ 10'sd1,  -10'sd44,  10'sd28,   10'sd207,  10'sd237,  10'sd71,  -10'sd42, -10'sd12},
    '{ 10'sd4,  -10'sd43,  10'sd18,   10'sd197,  10'sd243,  10'sd82,  -10'sd40, -10'sd15},
    '{ 10'sd6,  -10'sd41,  10'sd9,    10'sd187,  10'sd248,  10'sd94,  -10'sd38, -10'sd19},
    '{ 10'sd8,  -10'sd39,  10'sd1,    10'sd176,  10'sd251,  10'sd106, -10'sd34, -10'sd22},
    '{ 10'sd10, -10'sd37, -10'sd7,    10'sd165,  10'sd254,  10'sd118, -10'sd30, -10'sd25},
    '{ 10'sd12, -10'sd34, -10'sd14,   10'sd154,  10'sd255,  10'sd130, -10'sd25, -10'sd29}
  };

  for (genvar tap = 0; tap < 8; tap++) begin : gen_tap
    assign coefficients[10*tap +: 10] = TABLE[fraction][tap];
  end

endmodule
