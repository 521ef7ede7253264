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
    input  wire [17:0] run_offset,
    input  wire [5:0]  read_low,
    input  wire [1:0]  read_zone,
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

    // Local copies of the timing unit's offsets, read crossing and drops,
    // one cycle late. The offsets move only where no word within the arrival
    // window reads them, or at a moved counter, whose drop comes with them.
    // The drop of a moved counter therefore arrives in the second cycle of
    // a crossing, and the service it ends is also taken out of the hit
    // registered ahead in that cycle.
    (* keep *) reg [17:0] offset_copy;
    (* keep *) reg [5:0]  low_copy;
    (* keep *) reg [1:0]  zone_copy;
    (* keep *) reg        moved;
    (* keep *) reg        drop;

    initial begin
        offset_copy = 18'd0;
        low_copy    = 6'd0;
        zone_copy   = 2'd0;
        moved       = 1'b0;
        drop        = 1'b0;
    end

    (* keep *) always @(posedge clk) begin
        offset_copy <= run_offset;
        low_copy    <= read_low;
        zone_copy   <= read_zone;
        moved       <= counter_moved;
        drop        <= counter_moved | offset_changed;
    end

    // Running index of the word: N bits 5 to 0 plus the offset of the
    // running count for N's orbit, picked by N bits 11 and 10
    reg  [5:0] word_offset;

    always @*
        case (in_nominal[7:6])
            2'b00:   word_offset = offset_copy[5:0];
            2'b11:   word_offset = offset_copy[17:12];
            default: word_offset = offset_copy[11:6];
        endcase

    wire [5:0] in_index = in_nominal[5:0] + word_offset;

    // The crossing read, as a word of N's orbit sees it: N equals it
    // exactly when the word's index equals the slot read. A word of the
    // next orbit sees it 44 lower, one of the last orbit 44 higher.
    wire [5:0] target_next = zone_copy[1] ? low_copy - 6'd44 : low_copy;
    wire [5:0] target_last = (zone_copy == 2'b00) ? low_copy + 6'd44 : low_copy;
    reg  [5:0] word_target;

    always @*
        case (in_nominal[7:6])
            2'b00:   word_target = target_next;
            2'b11:   word_target = target_last;
            default: word_target = low_copy;
        endcase

    always @(posedge clk)
        if (in_strobe)
            slots[in_index[3:0]] <= {in_index[5:4], in_word};

    // Service: sixteen writes without a gap, so no slot holds an older word
    // whose tag could match. The service level moves only at the end of a
    // crossing, so it holds through the read. A buffer that loses a word then
    // still presents the words of one more crossing, which were all written
    // after the last sixteen without a gap. A word written with the drop
    // counts, because its index already takes the new offsets. A moved
    // crossing counter ends the service before the read of its crossing.
    // The gap of eight cycles without a word is registered, so the word
    // strobe from the right-side FIFO never reaches the counter's reset.
    // A gap clears the count as a drop does, one cycle after the last quiet
    // cycle, and the service level ignores the count in that cycle.
    reg gap;

    initial gap = 1'b0;

    always @(posedge clk) begin
        if (rst | in_strobe)
            quiet <= 3'd0;
        else if (quiet != 3'd7)
            quiet <= quiet + 3'd1;
        gap <= (quiet == 3'd7) & ~in_strobe;
    end

    always @(posedge clk) begin
        if (rst)
            fresh <= 5'd0;
        else if (drop | gap)
            fresh <= {4'd0, in_strobe};
        else if (in_strobe & (fresh != 5'd16))
            fresh <= fresh + 5'd1;
    end

    always @(posedge clk)
        if (rst | moved)
            in_service <= 1'b0;
        else if (phase == 2'd2)
            in_service <= (fresh == 5'd16) & ~drop & ~gap;

    // Arrival stamp of the latest word, with the read crossing's running
    // count, which is three below that of bx
    always @(posedge clk)
        if (in_strobe)
            arrival_stamp <= {read_slot, phase, in_offset, in_index};

    // Read for presentation at the next phase 0. The slot number is copied at
    // the end of phase 0, so the read address is local and settled by phase 1.
    // Out of service the copy follows every cycle, which changes nothing but
    // keeps synthesis from merging the copies of the 24 buffers into one.
    always @(posedge clk)
        if ((phase == 2'd0) | ~in_service) begin
            slot    <= read_slot;
            enabled <= read_enable;
        end

    wire [13:0] entry = slots[slot[3:0]];

    // The slot is read in phase 1 and the word presented from registers in
    // phase 2. Slot, enable, service and late hold from phase 0 to phase 2,
    // so a write into the slot during phase 1 is the only change that the
    // read can still see. The kept entry and the word being written are
    // both registered, with the compare of each, so the word from the
    // right-side FIFO only meets two compares. The same hit gives the
    // crossing's good bit.
    wire        enabled_ahead = in_service ? enabled : read_enable;
    wire        open_ahead    = ~rst & in_service & ~moved & enabled_ahead & ~late;
    reg         ahead_write;
    reg         ahead_written;
    reg         ahead_kept;
    reg         written_valid;
    reg         kept_valid;
    reg  [10:0] written_word;
    reg  [10:0] kept_word;

    initial begin
        ahead_write   = 1'b0;
        ahead_written = 1'b0;
        ahead_kept    = 1'b0;
        written_valid = 1'b0;
        kept_valid    = 1'b0;
        written_word  = 11'd0;
        kept_word     = 11'd0;
    end

    always @(posedge clk)
        if (phase == 2'd1) begin
            ahead_write   <= in_strobe & (in_nominal[3:0] == word_target[3:0]);
            ahead_written <= open_ahead & (in_nominal[5:4] == word_target[5:4]);
            ahead_kept    <= open_ahead & (entry[13:12] == slot[5:4]);
            written_valid <= open_ahead & (in_nominal[5:4] == word_target[5:4]) & in_word[11];
            kept_valid    <= open_ahead & (entry[13:12] == slot[5:4]) & entry[11];
            written_word  <= in_word[10:0];
            kept_word     <= entry[10:0];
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
                    if (ok_ahead)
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
            if (ahead_write)
                xb_word <= written_valid ? {1'b1, written_word} : 12'd0;
            else
                xb_word <= kept_valid ? {1'b1, kept_word} : 12'd0;
            xb_ok <= ok_ahead;
        end
    end

    always @(posedge clk) begin
        if (rst | counter_clear)
            misses <= 8'd0;
        else if ((phase == 2'd2) & enabled & in_service & ~ok_ahead & (misses != 8'hff))
            misses <= misses + 8'd1;
    end

endmodule
