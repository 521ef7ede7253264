// ============================================================================
// out_framer.v  Crossing-indexed output buffer and lane serializer
// ============================================================================

// The frame of nominal crossing N is written when the board sorter has it
// and read in the slot whose board crossing is N + RELEASE, so the output
// latency is fixed by RELEASE alone. RELEASE is set so that the first bit at
// the pins leaves exactly 32 crossings after the input's nominal arrival.

module out_framer #(
    parameter RELEASE = 29
) (
    input  wire              clk,
    input  wire              rst,
    input  wire              clear,
    input  wire [1:0]        phase,
    input  wire [11:0]       bx,
    input  wire              board_valid,
    input  wire [3:0]        rotation,
    input  wire              park,
    output reg               parked,

    input  wire              cand_strobe,
    input  wire [11:0]       cand_bx,
    input  wire              cand_good,
    input  wire [4*15-1:0]   board_cand,
    input  wire [1:0]        board_over,
    input  wire [3:0]        sector_over,

    output reg  [6*4-1:0]    lane_bits,
    output reg  [3:0]        clock_bits,
    output reg  [15:0]       late_count,
    output reg  [15:0]       missing_count
);

    localparam [11:0] ORBIT = 12'd3564;

    function [11:0] orbit_minus;
        input [11:0] a;
        input [11:0] b;
        orbit_minus = (a >= b) ? a - b : a + ORBIT - b;
    endfunction

    // ------------------------------------------------------------------------
    // Crossing-indexed buffer
    // ------------------------------------------------------------------------
    // Entries are indexed by a slot count that runs on through the orbit
    // wrap, because 3,564 is no multiple of the buffer depth; the crossing
    // number is kept as a tag and checked at release.
    reg  [11:0] tag     [0:31];
    reg  [63:0] payload [0:31];
    reg         cand_parity [0:31];
    reg  [31:0] filled;
    reg  [4:0]  slot_count;
    reg  [71:0] frame;
    integer     entry;

    initial begin
        filled        = 32'd0;
        slot_count    = 5'd0;
        frame         = 72'd0;
        late_count    = 16'd0;
        missing_count = 16'd0;
        for (entry = 0; entry < 32; entry = entry + 1) begin
            tag[entry]     = 12'd0;
            payload[entry] = 64'd0;
            cand_parity[entry] = 1'b0;
        end
    end

    always @(posedge clk)
        if (phase == 2'd2)
            slot_count <= slot_count + 5'd1;

    // The age of a frame is registered before the write, one cycle after
    // the strobe; the candidate inputs hold until the next phase 0.
    reg  [11:0] age           = 12'd0;
    reg         write_strobe  = 1'b0;
    wire        too_late      = age >= RELEASE[11:0];
    wire [4:0]  write_index   = slot_count - age[4:0];
    reg  [11:0] release_bx    = 12'd0;
    reg  [4:0]  release_index = 5'd0;

    always @(posedge clk) begin
        age          <= orbit_minus(bx, cand_bx);
        write_strobe <= cand_strobe && !rst;
    end

    // Release crossing and entry of the current slot, valid from phase 1
    always @(posedge clk) begin
        release_bx    <= orbit_minus(bx, RELEASE[11:0]);
        release_index <= slot_count - RELEASE[4:0];
    end

    always @(posedge clk) begin
        if (rst || clear) begin
            filled <= 32'd0;
        end else begin
            if (write_strobe) begin
                if (too_late) begin
                    if (late_count != 16'hffff)
                        late_count <= late_count + 16'd1;
                end else begin
                    tag[write_index]     <= cand_bx;
                    payload[write_index] <= {board_cand, board_over, sector_over != 4'd0, cand_good};
                    cand_parity[write_index] <= ^board_cand;
                    filled[write_index]  <= 1'b1;
                end
            end
            if (phase == 2'd2)
                filled[release_index] <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Frame of the release crossing
    // ------------------------------------------------------------------------
    // The entry is read in phase 1 and the frame formed in phase 2, each
    // stage registered every cycle. A frame is valid only if its crossing was
    // good when written and board_valid is still set as it leaves, so a loss
    // of the clock clears it at once.
    reg  [71:0] next_frame;
    reg  [59:0] candidates;
    reg  [11:0] frame_bits;
    reg  [11:0] read_tag    = 12'd0;
    reg  [63:0] held        = 64'd0;
    reg         read_filled = 1'b0;
    reg  [11:0] read_bx     = 12'd0;
    reg         held_parity = 1'b0;
    reg         bx_parity   = 1'b0;
    wire        present     = read_filled && read_tag == read_bx;
    wire        frame_valid = board_valid && present && held[0];
    integer     k;

    always @(posedge clk) begin
        read_tag    <= tag[release_index];
        held        <= payload[release_index];
        held_parity <= cand_parity[release_index];
        read_filled <= filled[release_index];
        read_bx     <= release_bx;
        bx_parity   <= ^release_bx[6:0];
    end

    // Candidate k of the board sorter sits in bits [15k+14:15k]
    always @* begin
        candidates = frame_valid ? held[63:4] : 60'd0;
        frame_bits = {frame_valid, read_bx[6:0], present ? held[3:1] : 3'b000, 1'b0};
        for (k = 0; k < 4; k = k + 1)
            next_frame[71 - 18*k -: 18] = {candidates[15*k +: 15], frame_bits[11 - 3*k -: 3]};
        // Parity of bits 71 to 1, from the parities stored beside the
        // entry and the crossing, so that board_valid, which comes from the
        // links, passes few logic levels
        next_frame[0] = frame_valid ^ bx_parity ^ (present && (^held[3:1])) ^
                        (frame_valid && held_parity);
    end

    always @(posedge clk)
        if (rst)
            frame <= 72'd0;
        else if (phase == 2'd2) begin
            frame <= next_frame;
            if (!present && board_valid && missing_count != 16'hffff)
                missing_count <= missing_count + 16'd1;
        end

    // ------------------------------------------------------------------------
    // Lanes with the fast-command bit rotation
    // ------------------------------------------------------------------------
    // Each lane is delayed by the rotation in bits, so the frame keeps its bit
    // position relative to the fast-command frame after any divider phase.
    // Only a core reset clears the history, so a resync keeps the lanes
    // whole.
    reg  [3:0]  group   [0:5];
    reg  [11:0] history [0:5];
    wire [15:0] window  [0:5];
    integer     lane;

    always @* begin
        for (lane = 0; lane < 6; lane = lane + 1)
            group[lane] = frame[71 - 12*lane - 4*phase -: 4];
    end

    // Slots parked low in this cycle, slot 0 in bit 3 as on the lanes
    wire [3:0] park_bits;

    genvar index;
    generate
        for (index = 0; index < 6; index = index + 1) begin : shift
            assign window[index] = {history[index], group[index]};

            always @(posedge clk)
                history[index] <= rst ? 12'd0 : {history[index][7:0], group[index]};

            always @(posedge clk)
                lane_bits[4*index +: 4] <= rst ? 4'd0 : window[index][rotation +: 4] & ~park_bits;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Forwarded clock
    // ------------------------------------------------------------------------
    // The clock rises on the word boundary of the present phase and rotation
    // (slot rotation[1:0] of each cycle whose phase is rotation[3:2] mod 3),
    // taken from the inputs, not a register, so that no edge falls on the old
    // boundary after a move. A rise is allowed 12 bits after the last one, the
    // regular period, or 16 bits or more after it, so after a move the clock
    // ends its high half, stays low and rises at the first new boundary 16 or
    // more bits on. The allowed slots and the rest of the high half are
    // registered a cycle ahead to keep the path from the phase short.
    reg  [4:0]  since_rise   = 5'd16;
    reg  [3:0]  rise_allowed = 4'b1111;
    reg  [3:0]  high_left    = 4'b0000;
    wire [1:0]  start_slot   = rotation[1:0];
    wire [3:0]  rise_slots   = 4'b1111 << start_slot;
    wire        word_start   = phase == rotation[3:2] || (rotation[3:2] == 2'd3 && phase == 2'd0);
    wire        rise         = word_start && rise_allowed[start_slot];

    // Park: a request stops every lane and the clock from the next word
    // boundary at which the clock may rise, so the last high half and the
    // last word both leave whole. Only a core reset ends it.
    wire        park_now     = park && rise;
    wire [3:0]  park_slots   = parked ? 4'b1111 : park_now ? rise_slots : 4'b0000;

    assign park_bits = {park_slots[0], park_slots[1], park_slots[2], park_slots[3]};

    initial parked = 1'b0;

    always @(posedge clk)
        if (rst)
            parked <= 1'b0;
        else if (park_now)
            parked <= 1'b1;

    // Bits from the last rising edge to slot 0 of the next cycle, saturating
    // at 16, and the slots in which it allows a rise or continues the high half
    wire [4:0]  since_next  = (since_rise >= 5'd12) ? 5'd16 : since_rise + 5'd4;
    wire [4:0]  since_after = 5'd4 - {3'd0, start_slot};
    wire [3:0]  allowed_next;
    wire [3:0]  high_next;
    wire [3:0]  high_after;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : clock_slot
            assign allowed_next[slot] = since_next + slot == 12 || since_next + slot >= 16;
            assign high_next[slot]    = since_next + slot < 6;
            assign high_after[slot]   = since_after + slot < 6;

            // Slot 0 leaves first, on clock_bits[3]
            always @(posedge clk)
                clock_bits[3 - slot] <= !rst && !park_slots[slot] &&
                                        (high_left[slot] || (rise && rise_slots[slot]));
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            since_rise   <= 5'd16;
            rise_allowed <= 4'b1111;
            high_left    <= 4'b0000;
        end else if (rise) begin
            since_rise   <= since_after;
            rise_allowed <= 4'b0000;
            high_left    <= high_after;
        end else begin
            since_rise   <= since_next;
            rise_allowed <= allowed_next;
            high_left    <= high_next;
        end
    end

endmodule
