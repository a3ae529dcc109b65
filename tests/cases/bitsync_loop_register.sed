s/^    reg  terms_valid;$/    reg  terms_valid;\n    reg  product_late;\n    reg  signed [23:0] timing_error_late;\n    always @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n            product_late <= 1'b0;\n            timing_error_late <= 24'sd0;\n        end else begin\n            product_late <= product_valid;\n            timing_error_late <= timing_error;\n        end\n    end/
s/\.enable(product_valid), \.scan_en/.enable(product_late),  .scan_en/
s/^\( *terms_valid *<= \)product_valid;/\1product_late;/
s/{timing_error\[23\], timing_error, 7'd0}/{timing_error_late[23], timing_error_late, 7'd0}/
