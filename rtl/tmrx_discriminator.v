// Phase step between successive CORDIC angles, wrapped to half a turn.
module tmrx_discriminator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        phase_valid,
    input  wire [13:0] phase,
    output reg         disc_valid,
    output wire [15:0] disc_data
);

    // the CORDIC angle is always even, so bit 0 is neither stored nor read
    wire        sample_clk;
    reg  [12:0] previous;
    reg  [12:0] step;

    tmrx_clock_gate u_gate (
        .clk     (clk),
        .enable  (phase_valid),
        .scan_en (scan_en),
        .gclk    (sample_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            disc_valid <= 1'b0;
        end else begin
            disc_valid <= phase_valid;
        end
    end

    // PHASE DIFFERENCE
    // the subtraction wraps modulo a turn by itself
    always @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            previous <= 13'd0;
        end else begin
            previous <= phase[13:1];
        end
    end

    always @(posedge sample_clk) begin
        step <= phase[13:1] - previous;
    end

    assign disc_data = {{2{step[12]}}, step, 1'b0};

endmodule
