// Reset synchronizer: asynchronous assertion, release on the second clock edge.
module tmrx_reset_sync (
    input  wire clk,
    input  wire rst_n,       // asynchronous, active low
    input  wire test_mode,
    output wire rst_sync_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan test drives the reset straight from the pin. The bypass is a kit
    // mux so that synthesis cannot build it from gates that pass rst_n to the
    // flops in function mode as well.
    sg13g2_mux2_1 u_bypass (
        .A0 (stage2),
        .A1 (rst_n),
        .S  (test_mode),
        .X  (rst_sync_n)
    );

endmodule
