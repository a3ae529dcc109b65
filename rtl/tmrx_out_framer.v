// Output framer: bit, register, status and snapshot frames chosen by priority at frame boundaries.
module tmrx_out_framer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        phase,                 // a byte is launched at the end of this cycle
    output wire [7:0]  byte_data,
    output wire        byte_frame,

    input  wire        bits_valid,
    input  wire [15:0] bits_word,
    output wire        bits_ready,
    input  wire        bits_frame,
    output wire        bit_frame_sent,
    input  wire [7:0]  bit_frame_count,

    input  wire        reg_frame_pending,
    input  wire [7:0]  reg_frame_address,
    input  wire [15:0] reg_frame_data,
    output wire        reg_frame_taken,

    input  wire        status_frame_pending,
    output wire        status_frame_taken,
    output wire [2:0]  status_index,
    input  wire [15:0] status_value,

    input  wire        snap_valid,
    input  wire [31:0] snap_word,
    output wire        snap_ready,
    output wire        snap_sent,
    input  wire        snap_frame,
    input  wire [3:0]  snap_index
);

    localparam [1:0] KIND_BIT    = 2'd0;
    localparam [1:0] KIND_REG    = 2'd1;
    localparam [1:0] KIND_STATUS = 2'd2;
    localparam [1:0] KIND_SNAP   = 2'd3;

    reg         active;
    reg  [1:0]  kind;
    reg  [8:0]  index;                        // byte of the frame on the port
    reg  [31:0] payload;
    reg  [7:0]  type_byte;
    reg  [8:0]  last_index;
    wire        is_bit;
    wire        is_reg;
    wire        is_status;
    wire        is_snap;
    wire        bit_load;
    wire        reg_load;
    wire        status_load;
    wire        snap_load;
    wire        starved;

    assign is_bit    = active && kind == KIND_BIT;
    assign is_reg    = active && kind == KIND_REG;
    assign is_status = active && kind == KIND_STATUS;
    assign is_snap   = active && kind == KIND_SNAP;

    // FRAME LAYOUT
    always @(*) begin
        case (kind)
            KIND_BIT: begin
                type_byte  = 8'hB1;
                last_index = 9'd33;
            end
            KIND_REG: begin
                type_byte  = 8'hA2;
                last_index = 9'd3;
            end
            KIND_STATUS: begin
                type_byte  = 8'h5A;
                last_index = 9'd16;
            end
            default: begin
                type_byte  = 8'hC3;
                last_index = 9'd257;
            end
        endcase
    end

    // a word is taken at the end of the byte ahead of its first byte
    assign bit_load    = phase && is_bit && index[0] && index < 9'd33;
    assign reg_load    = phase && is_reg && index == 9'd0;
    assign status_load = phase && is_status && !index[0] && index < 9'd16;
    assign snap_load   = phase && is_snap && index[1:0] == 2'd1 && index < 9'd254;

    assign bits_ready         = bit_load;
    assign snap_ready         = snap_load;
    assign reg_frame_taken    = reg_load;
    assign status_frame_taken = status_load && index == 9'd0;
    assign status_index       = index[3:1];
    assign bit_frame_sent     = phase && is_bit && index == 9'd1;
    assign snap_sent          = phase && is_snap && index == 9'd257;

    // a stream that runs dry inside a frame has been reset, and the frame ends early
    assign starved = (bit_load && !bits_valid) || (snap_load && !snap_valid);

    // SEQUENCE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            kind   <= KIND_BIT;
            index  <= 9'd0;
        end else if (phase) begin
            if (!active) begin
                index <= 9'd0;
                if (bits_frame) begin
                    active <= 1'b1;
                    kind   <= KIND_BIT;
                end else if (reg_frame_pending) begin
                    active <= 1'b1;
                    kind   <= KIND_REG;
                end else if (status_frame_pending) begin
                    active <= 1'b1;
                    kind   <= KIND_STATUS;
                end else if (snap_frame) begin
                    active <= 1'b1;
                    kind   <= KIND_SNAP;
                end
            end else if (index == last_index || starved) begin
                active <= 1'b0;
            end else begin
                index <= index + 9'd1;
            end
        end
    end

    // PAYLOAD
    always @(posedge clk) begin
        if (bit_load) begin
            payload <= {bits_word, 16'h0000};
        end else if (reg_load) begin
            payload <= {reg_frame_address, reg_frame_data, 8'h00};
        end else if (status_load) begin
            payload <= {status_value, 16'h0000};
        end else if (snap_load) begin
            payload <= snap_word;
        end else if (phase) begin
            payload <= {payload[23:0], 8'h00};
        end
    end

    // BYTE ON THE PORT
    assign byte_frame = active;
    assign byte_data  = !active ? 8'h00 :
                        index == 9'd0 ? type_byte :
                        (is_bit && index == 9'd1) ? bit_frame_count :
                        (is_snap && index == 9'd1) ? {4'h0, snap_index} :
                        payload[31:24];

endmodule
