`timescale 1ns/1ps

module tmrx_cordic_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        in_valid = 1'b0;
    logic [9:0]  in_i = '0;
    logic [9:0]  in_q = '0;
    wire         phase_valid;
    wire  [13:0] phase;

    tmrx_cordic dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .in_valid    (in_valid),
        .in_i        (in_i),
        .in_q        (in_q),
        .phase_valid (phase_valid),
        .phase       (phase)
    );

    function automatic int wrap(input int value, input int length);
        int result;
        result = value % length;
        if (result < 0) result += length;
        return result;
    endfunction

    `include "tmrx_tb_cordic.svh"

    always #4 clk = ~clk;

    // EVERY INPUT PAIR
    // One pair a cycle, with a gap of one cycle every 7 pairs so that each stage also holds.
    int expected [$];
    int checked = 0;
    int mismatches = 0;

    always @(posedge clk) begin
        if (phase_valid) begin
            int reference;
            reference = expected.pop_front();
            if (int'(phase) != reference) begin
                mismatches++;
                if (mismatches <= 20) $display("CORDIC MISMATCH: pair %0d: unit %0d, reference %0d", checked, phase,
                                               reference);
            end
            checked++;
        end
    end

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        for (int code = 0; code < (1 << 20); code++) begin
            @(negedge clk);
            if (code % 7 == 6) begin
                in_valid = 1'b0;
                @(negedge clk);
            end
            in_valid = 1'b1;
            in_i = code[19:10];
            in_q = code[9:0];
            expected.push_back(cordic_angle(int'($signed(in_i)), int'($signed(in_q))));
        end
        @(negedge clk);
        in_valid = 1'b0;
        repeat (10) @(negedge clk);
        if (checked != (1 << 20) || mismatches != 0) begin
            $display("CORDIC FAIL: %0d of %0d pairs differ from the reference", mismatches, checked);
        end else begin
            $display("CORDIC PASS: %0d pairs equal the reference", checked);
        end
        $finish;
    end

endmodule
