// Reset defaults of the FIR and trellis, written by model/pcmfm.py; do not edit.

localparam signed [11:0] DEFAULT_FIR_COEF0 = -12'sd5;
localparam signed [11:0] DEFAULT_FIR_COEF1 = -12'sd3;
localparam signed [11:0] DEFAULT_FIR_COEF2 = 12'sd8;
localparam signed [11:0] DEFAULT_FIR_COEF3 = 12'sd25;
localparam signed [11:0] DEFAULT_FIR_COEF4 = 12'sd13;
localparam signed [11:0] DEFAULT_FIR_COEF5 = -12'sd50;
localparam signed [11:0] DEFAULT_FIR_COEF6 = -12'sd106;
localparam signed [11:0] DEFAULT_FIR_COEF7 = -12'sd28;
localparam signed [11:0] DEFAULT_FIR_COEF8 = 12'sd241;
localparam signed [11:0] DEFAULT_FIR_COEF9 = 12'sd569;
localparam signed [11:0] DEFAULT_FIR_COEF10 = 12'sd720;

localparam signed [15:0] DEFAULT_LEVEL0 = -16'sd5617;
localparam signed [15:0] DEFAULT_LEVEL1 = -16'sd5731;
localparam signed [15:0] DEFAULT_LEVEL2 = 16'sd5344;
localparam signed [15:0] DEFAULT_LEVEL3 = 16'sd5224;
localparam signed [15:0] DEFAULT_LEVEL4 = -16'sd5218;
localparam signed [15:0] DEFAULT_LEVEL5 = -16'sd5344;
localparam signed [15:0] DEFAULT_LEVEL6 = 16'sd5734;
localparam signed [15:0] DEFAULT_LEVEL7 = 16'sd5611;
