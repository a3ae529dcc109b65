// Single-port 512x16 SRAM with its read data registered beside the macro.
module tmrx_sram_512x16 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,     // one access this cycle
    input  wire        write,      // 1 write, 0 read
    input  wire [8:0]  address,
    input  wire [15:0] write_data,
    output reg  [15:0] read_data   // two cycles after the read
);

    wire [15:0] macro_dout;

    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (enable & write),
        .A_REN       (enable & ~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({16{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({9{1'b0}}),
        .A_BIST_DIN  ({16{1'b0}}),
        .A_BIST_BM   ({16{1'b0}})
    );

    // the macro's output arrives late in the cycle, so it goes straight into a register
    // with no enable in front; the macro holds its output between reads
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 0;
        end else begin
            read_data <= macro_dout;
        end
    end

endmodule
