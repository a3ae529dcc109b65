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

    wire        sample_clk;
    reg  [13:0] previous;
    reg  [13:0] step;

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
    // the 14-bit subtraction wraps modulo a turn by itself
    always @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            previous <= 14'd0;
        end else begin
            previous <= phase;
        end
    end

    always @(posedge sample_clk) begin
        step <= phase - previous;
    end

    assign disc_data = {{2{step[13]}}, step};

endmodule
