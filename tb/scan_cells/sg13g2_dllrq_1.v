// Latch open while GATE_N is low, with an active-low clear.
module sg13g2_dllrq_1 (
    output wire Q,
    input  wire D,
    input  wire GATE_N,
    input  wire RESET_B
);

    reg state;

    always_latch begin
        if (!RESET_B) state = 1'b0;
        else if (!GATE_N) state = D;
    end

    assign Q = state;

endmodule
