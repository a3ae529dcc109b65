// Output port: forwarded clock, its phase copy and the nine launch registers.
module tmrx_out_port (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] byte_data,
    input  wire       byte_frame,
    output reg        phase,       // high in the cycle before out_clk falls
    output reg        out_clk,
    output reg  [7:0] out_data,
    output reg        out_frame
);

    // CLOCK AND PHASE
    // out_clk and phase hold the same value at every edge, and synthesis must keep both.
    // out_clk takes its next value from phase, so its output drives only the pad and it
    // leaves through a flop loaded like the launch registers.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_clk <= 1'b0;
            phase   <= 1'b0;
        end else begin
            out_clk <= ~phase;
            phase   <= ~phase;
        end
    end

    // LAUNCH REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data  <= 8'h00;
            out_frame <= 1'b0;
        end else if (phase) begin
            out_data  <= byte_data;
            out_frame <= byte_frame;
        end
    end

endmodule
