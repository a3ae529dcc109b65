// Snapshot of 1,024 samples in two SRAM banks, read out as 16 frames of 64 words.
module tmrx_snapshot (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        source,         // 0 raw I/Q, 1 post-detection
    input  wire        pair_valid,
    input  wire [9:0]  pair_i,
    input  wire [9:0]  pair_q,
    input  wire [15:0] disc_data,      // held by the discriminator between samples
    input  wire        fir_valid,
    input  wire [15:0] fir_data,
    input  wire        rewind,         // output port in reset
    output wire        busy,
    output reg         snap_valid,
    output wire [31:0] snap_word,
    input  wire        snap_ready,
    input  wire        snap_sent,      // the last byte of a snapshot frame is launched
    output wire        snap_frame,
    output wire [3:0]  snap_index
);

    reg         capturing;
    reg         reading;
    reg         sending;               // a frame's last word is taken and its bytes are on the port
    reg         post_detection;
    reg  [9:0]  address;               // next sample to write, then the word at the head
    reg         fetching;
    wire        store;
    wire        fetch;
    wire        take;
    wire        access;
    wire [31:0] word;
    wire [31:0] bank0_data;
    wire [31:0] bank1_data;
    reg  [15:0] disc_delay0;
    reg  [15:0] disc_delay1;
    reg  [15:0] disc_delay2;
    reg  [15:0] disc_delay3;           // the FIR output's newest input

    assign busy = capturing || reading || sending;

    // CAPTURE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_detection <= 1'b0;
        end else if (start && !busy) begin
            post_detection <= source;
        end
    end

    // DISCRIMINATOR ALIGNMENT
    // The FIR's output follows its newest input by exactly 4 cycles, whatever
    // the gaps, so the discriminator output of 4 cycles ago belongs with it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            disc_delay0 <= 16'd0;
            disc_delay1 <= 16'd0;
            disc_delay2 <= 16'd0;
            disc_delay3 <= 16'd0;
        end else begin
            disc_delay0 <= disc_data;
            disc_delay1 <= disc_delay0;
            disc_delay2 <= disc_delay1;
            disc_delay3 <= disc_delay2;
        end
    end

    assign store = capturing && (post_detection ? fir_valid : pair_valid);
    assign word = post_detection ? {disc_delay3, fir_data} : {{6{pair_i[9]}}, pair_i, {6{pair_q[9]}}, pair_q};

    // READ-OUT
    // the SRAM wrapper returns a word two cycles after its address and holds it until the next read
    assign fetch = reading && !snap_valid && !fetching;
    assign take = snap_valid && snap_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetching <= 1'b0;
        end else begin
            fetching <= fetch;
        end
    end

    // a rewind lasts longer than a fetch, so only words of the new head survive it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_valid <= 1'b0;
        end else if (rewind || take) begin
            snap_valid <= 1'b0;
        end else if (fetching) begin
            snap_valid <= 1'b1;
        end
    end

    assign snap_word = address[9] ? bank1_data : bank0_data;
    assign snap_index = address[9:6];
    assign snap_frame = reading && address[5:0] == 6'd0;

    // STATE
    // The address wraps to zero at the end of capture and of read-out, so a new snapshot starts there.
    // A rewind while a frame's last word is still being sent goes back a whole frame, and to
    // reading again after frame 15, so that the frame is sent again in full.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capturing <= 1'b0;
            reading   <= 1'b0;
            sending   <= 1'b0;
            address   <= 10'd0;
        end else begin
            if (start && !busy) begin
                capturing <= 1'b1;
            end
            if (store || take) begin
                address <= address + 10'd1;
            end else if (rewind && sending) begin
                address <= address - 10'd64;
            end else if (rewind && reading) begin
                address[5:0] <= 6'd0;
            end
            if (store && address == 10'd1023) begin
                capturing <= 1'b0;
                reading   <= 1'b1;
            end
            if (take && address == 10'd1023) begin
                reading <= 1'b0;
            end else if (rewind && sending) begin
                reading <= 1'b1;
            end
            if (take && address[5:0] == 6'd63) begin
                sending <= 1'b1;
            end else if (snap_sent || rewind) begin
                sending <= 1'b0;
            end
        end
    end

    // BANKS
    assign access = store || fetch;

    tmrx_sram_512x32 u_snap_bank0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (access && !address[9]),
        .write      (capturing),
        .address    (address[8:0]),
        .write_data (word),
        .read_data  (bank0_data)
    );

    tmrx_sram_512x32 u_snap_bank1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (access && address[9]),
        .write      (capturing),
        .address    (address[8:0]),
        .write_data (word),
        .read_data  (bank1_data)
    );

endmodule
