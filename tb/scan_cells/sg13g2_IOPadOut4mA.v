// Output pad, function only.
module sg13g2_IOPadOut4mA (
    output wire pad,
    input  wire c2p
);

    assign pad = c2p;

endmodule
