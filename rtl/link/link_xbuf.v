// ============================================================================
// link_xbuf.v  Crossing buffer of one link
// ============================================================================

// Sixteen slots indexed by a crossing count that runs on through the orbit
// wrap, each holding the word and count bits 5 and 4 as a tag. A slot is
// presented only when its tag matches the crossing read and its word is a
// valid segment, so idle, late and missing words read as zero.

module link_xbuf (
    input  wire        clk,
    input  wire        rst,
    input  wire        counter_clear,
    input  wire        offset_changed,
    input  wire        counter_moved,
    input  wire        restart,
    input  wire [1:0]  phase,
    input  wire [5:0]  bx_run,
    input  wire [17:0] run_offset,
    input  wire [17:0] read_target,
    input  wire        in_strobe,
    input  wire [11:0] in_word,
    input  wire [7:0]  in_nominal,
    input  wire [1:0]  in_offset,
    input  wire [5:0]  read_slot,
    input  wire        read_enable,
    output reg  [11:0] xb_word,
    output reg         xb_ok,
    output wire        ok_ahead,
    output reg         in_service,
    output reg         late,
    output reg  [15:0] arrival_stamp,
    output reg  [7:0]  misses
);

    reg [13:0] slots [0:15];
    reg [4:0]  fresh;
    reg [2:0]  quiet;
    reg [5:0]  slot;
    reg        enabled;
    reg [1:0]  late_misses;
    reg        late_clear;

    initial begin
        xb_word       = 12'd0;
        xb_ok         = 1'b0;
        in_service    = 1'b0;
        late          = 1'b0;
        late_misses   = 2'd0;
        late_clear    = 1'b0;
        arrival_stamp = 16'd0;
        misses        = 8'd0;
        fresh         = 5'd0;
        quiet         = 3'd0;
        slot          = 6'd0;
        enabled       = 1'b0;
    end

    // Running index of the word: N bits 5 to 0 plus the offset of the
    // running count for N's orbit, picked by N bits 11 and 10
    reg  [5:0] word_offset;

    always @*
        case (in_nominal[7:6])
            2'b00:   word_offset = run_offset[5:0];
            2'b11:   word_offset = run_offset[17:12];
            default: word_offset = run_offset[11:6];
        endcase

    wire [5:0] in_index = in_nominal[5:0] + word_offset;

    // The crossing read, as a word of N's orbit sees it: N equals it
    // exactly when the word's index equals the slot read
    reg  [5:0] word_target;

    always @*
        case (in_nominal[7:6])
            2'b00:   word_target = read_target[5:0];
            2'b11:   word_target = read_target[17:12];
            default: word_target = read_target[11:6];
        endcase

    always @(posedge clk)
        if (in_strobe)
            slots[in_index[3:0]] <= {in_index[5:4], in_word};

    // Service: sixteen writes without a gap, so no slot holds an older word
    // whose tag could match. The service level moves only at the end of a
    // crossing, so it holds through the read. A buffer that loses a word then
    // still presents the words of one more crossing, which were all written
    // after the last sixteen without a gap. A moved crossing counter ends
    // the service in the first cycle of a crossing, before the read.
    always @(posedge clk) begin
        if (rst | offset_changed | counter_moved | (quiet == 3'd7) & ~in_strobe)
            fresh <= 5'd0;
        else if (in_strobe & (fresh != 5'd16))
            fresh <= fresh + 5'd1;
    end

    always @(posedge clk)
        if (rst | counter_moved)
            in_service <= 1'b0;
        else if (phase == 2'd2)
            in_service <= (fresh == 5'd16);

    always @(posedge clk) begin
        if (rst | in_strobe)
            quiet <= 3'd0;
        else if (quiet != 3'd7)
            quiet <= quiet + 3'd1;
    end

    // Arrival stamp of the latest word
    always @(posedge clk)
        if (in_strobe)
            arrival_stamp <= {bx_run, phase, in_offset, in_index};

    // Read for presentation at the next phase 0. The slot number is copied at
    // the end of phase 0, so the read address is local and settled by phase 2.
    // Out of service the copy follows every cycle, which changes nothing but
    // keeps synthesis from merging the copies of the 24 buffers into one.
    always @(posedge clk)
        if ((phase == 2'd0) | ~in_service) begin
            slot    <= read_slot;
            enabled <= read_enable;
        end

    wire [13:0] entry = slots[slot[3:0]];
    wire        match = in_service & enabled & (entry[13:12] == slot[5:4]);
    wire        hit   = match & ~late;

    // The same hit one cycle ahead, from registers loaded at phase 1, for the
    // crossing's good bit. Slot, enable, service and late hold from phase 0
    // to phase 2, so a write into the slot during phase 1 is the only change
    // that the read can still see. Both outcomes are registered beside the
    // write, so the word from the right-side FIFO only meets two compares.
    wire        enabled_ahead = in_service ? enabled : read_enable;
    wire        open_ahead    = in_service & enabled_ahead & ~late;
    reg         ahead_write;
    reg         ahead_written;
    reg         ahead_kept;

    initial begin
        ahead_write   = 1'b0;
        ahead_written = 1'b0;
        ahead_kept    = 1'b0;
    end

    always @(posedge clk)
        if (phase == 2'd1) begin
            ahead_write   <= in_strobe & (in_nominal[3:0] == word_target[3:0]);
            ahead_written <= open_ahead & (in_nominal[5:4] == word_target[5:4]);
            ahead_kept    <= open_ahead & (entry[13:12] == slot[5:4]);
        end

    assign ok_ahead = ahead_write ? ahead_written : ahead_kept;

    // Late: four reads in a row in service without the word. The link is then
    // presented as missing until a lane restart, a new D or a core reset, so
    // a word that arrives only now and then is never presented.
    always @(posedge clk) begin
        if (rst) begin
            late        <= 1'b0;
            late_misses <= 2'd0;
            late_clear  <= 1'b0;
        end else begin
            if (restart | offset_changed)
                late_clear <= 1'b1;
            if (phase == 2'd2) begin
                late_clear <= restart | offset_changed;
                if (late_clear) begin
                    late        <= 1'b0;
                    late_misses <= 2'd0;
                end else if (enabled & in_service & ~late) begin
                    if (match)
                        late_misses <= 2'd0;
                    else if (late_misses == 2'd3)
                        late <= 1'b1;
                    else
                        late_misses <= late_misses + 2'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            xb_word <= 12'd0;
            xb_ok   <= 1'b0;
        end else if (phase == 2'd2) begin
            if (hit & entry[11])
                xb_word <= entry[11:0];
            else
                xb_word <= 12'd0;
            xb_ok <= hit;
        end
    end

    always @(posedge clk) begin
        if (rst | counter_clear)
            misses <= 8'd0;
        else if ((phase == 2'd2) & enabled & in_service & ~hit & (misses != 8'hff))
            misses <= misses + 8'd1;
    end

endmodule
