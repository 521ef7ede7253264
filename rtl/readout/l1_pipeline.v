// ============================================================================
// l1_pipeline.v  512-crossing pipeline of link words and frames
// ============================================================================

module l1_pipeline #(
    parameter LINK_AGE   = 4,
    parameter DROP_AGE   = 7,
    parameter RECORD_AGE = 12
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [1:0]   phase,
    input  wire [11:0]  bx,
    input  wire         board_valid,

    input  wire [287:0] xb_words,
    input  wire [11:0]  xb_bx,
    input  wire         xb_valid,
    input  wire [31:0]  vote_drop,
    input  wire [11:0]  drop_bx,

    input  wire         record_strobe,
    input  wire [11:0]  record_bx,
    input  wire         record_good,
    input  wire [1:0]   record_board_over,
    input  wire [3:0]   record_sector_over,
    input  wire [59:0]  record_candidates,

    output reg  [15:0]  slot,
    input  wire [8:0]   read_index,
    output reg  [407:0] read_row
);

    localparam [11:0] ORBIT       = 12'd3564;
    localparam [11:0] LINK_LAG    = LINK_AGE;
    localparam [11:0] DROP_LAG    = DROP_AGE;
    localparam [11:0] RECORD_LAG  = RECORD_AGE;

    function [11:0] orbit_minus;
        input [11:0] a;
        input [11:0] b;
        orbit_minus = (a >= b) ? a - b : a + ORBIT - b;
    endfunction

    initial slot = 16'd0;

    // ------------------------------------------------------------------------
    // Crossing slot
    // ------------------------------------------------------------------------
    // Rows are indexed by a crossing count that runs on through the orbit
    // wrap, because 3,564 is no multiple of 512. It counts with bx and is
    // never reset, so ages stay valid across a core reset.
    always @(posedge clk)
        if (phase == 2'd2)
            slot <= slot + 16'd1;

    // ------------------------------------------------------------------------
    // Link words and drop counts until the row is complete
    // ------------------------------------------------------------------------
    // A part whose crossing label is not the expected one is stored as
    // zeros, so a row never mixes two crossings.
    reg  [287:0] link_delay [0:15];
    reg  [31:0]  drop_delay [0:15];
    wire         link_match = xb_valid && !rst && xb_bx == orbit_minus(bx, LINK_LAG);
    wire         drop_match = !rst && drop_bx == orbit_minus(bx, DROP_LAG);
    wire [3:0]   link_entry = slot[3:0] - LINK_LAG[3:0];
    wire [3:0]   drop_entry = slot[3:0] - DROP_LAG[3:0];
    wire [3:0]   row_entry  = slot[3:0] - RECORD_LAG[3:0];
    integer      entry;

    initial
        for (entry = 0; entry < 16; entry = entry + 1) begin
            link_delay[entry] = 288'd0;
            drop_delay[entry] = 32'd0;
        end

    // Sampled at phase 0 and stored at phase 1, so that the crossing
    // buffers and the label compare are one register apart from the
    // distributed memory on the other side of the device.
    reg  [287:0] link_sample  = 288'd0;
    reg  [31:0]  drop_sample  = 32'd0;
    reg          link_sampled = 1'b0;
    reg          drop_sampled = 1'b0;

    always @(posedge clk)
        if (phase == 2'd0) begin
            link_sample  <= xb_words;
            drop_sample  <= vote_drop;
            link_sampled <= link_match;
            drop_sampled <= drop_match;
        end

    always @(posedge clk)
        if (phase == 2'd1) begin
            link_delay[link_entry] <= link_sampled ? link_sample : 288'd0;
            drop_delay[drop_entry] <= drop_sampled ? drop_sample : 32'd0;
        end

    // ------------------------------------------------------------------------
    // Output frame of the record
    // ------------------------------------------------------------------------
    // Built as the framer builds it, from the record's good bit and from
    // board_valid at the record rather than at the frame's departure.
    // The parity is formed behind the register, so the record from the core
    // meets one gate before it.
    reg  [71:1] frame_held  = 71'd0;
    reg  [3:0]  frame_over  = 4'd0;
    wire [71:0] frame       = {frame_held, ^frame_held};
    wire        frame_valid = board_valid & record_good;
    wire [59:0] candidates  = frame_valid ? record_candidates : 60'd0;
    wire [11:1] frame_bits  = {frame_valid, record_bx[6:0], record_board_over,
                               record_sector_over != 4'd0};
    wire [71:1] frame_body = {candidates[14:0],  frame_bits[11:9],
                              candidates[29:15], frame_bits[8:6],
                              candidates[44:30], frame_bits[5:3],
                              candidates[59:45], frame_bits[2:1]};

    // The record's slot, from its crossing label. The age is registered in
    // phase 1 and judged in phase 2, where the store and the row write use
    // it, because the label subtraction and the range compare do not fit
    // one cycle behind the crossing counter.
    wire [11:0] record_age   = orbit_minus(bx, record_bx);
    reg  [11:0] frame_age    = 12'd0;
    reg         frame_strobe = 1'b0;

    always @(posedge clk)
        if (phase == 2'd1) begin
            frame_strobe <= record_strobe && !rst;
            frame_age    <= record_age;
            frame_held   <= frame_body;
            frame_over   <= record_sector_over;
        end

    wire        frame_ready  = frame_strobe && frame_age <= RECORD_LAG &&
                               frame_age + 12'd7 >= RECORD_LAG;
    wire        frame_direct = frame_strobe && frame_age == RECORD_LAG;
    wire [15:0] frame_slot   = slot - {4'd0, frame_age};

    // A record that comes before its row is written waits here, labelled
    // with its slot, so the row write does not depend on the exact record
    // age of the core. One in the crossing of the row write is taken direct.
    reg  [92:0] frame_store [0:7];

    initial
        for (entry = 0; entry < 8; entry = entry + 1)
            frame_store[entry] = 93'd0;

    // A core reset marks the entries empty, one per cycle, so a label from
    // before a long reset cannot match a row after it
    reg  [2:0]  clear_entry = 3'd0;

    always @(posedge clk)
        clear_entry <= clear_entry + 3'd1;

    always @(posedge clk)
        if (rst || (phase == 2'd2 && frame_ready))
            frame_store[rst ? clear_entry : frame_slot[2:0]] <= {!rst, frame_slot, frame_over, frame};

    // ------------------------------------------------------------------------
    // Row write in phase 2 of crossing N + RECORD_AGE
    // ------------------------------------------------------------------------
    wire [11:0]  row_bx     = orbit_minus(bx, RECORD_LAG);
    wire [15:0]  row_slot   = slot - {4'd0, RECORD_LAG};
    wire [92:0]  stored     = frame_store[row_entry[2:0]];
    reg          row_stored = 1'b0;

    // The entry of the row is not written between phases 1 and 2, so its
    // label is compared in phase 1
    always @(posedge clk)
        if (phase == 2'd1)
            row_stored <= stored[92] && stored[91:76] == row_slot;

    wire [75:0]  row_frame  = rst          ? 76'd0 :
                              frame_direct ? {frame_over, frame} :
                              row_stored   ? stored[75:0] : 76'd0;
    wire [287:0] row_links  = link_delay[row_entry];
    wire [8:0]   row_index  = row_slot[8:0];
    wire [287:0] link_order;

    // Link 0 first
    genvar link;
    generate
        for (link = 0; link < 24; link = link + 1) begin : order
            assign link_order[287 - 12*link -: 12] = row_links[12*link +: 12];
        end
    endgenerate

    wire [407:0] row = {link_order,
                        row_frame[71:0],
                        drop_delay[row_entry],
                        row_frame[75:72],
                        row_bx};

    // The event builder never reads the row being written (its age rule), so
    // the read-during-write result is not used and no bypass is built.
    (* no_rw_check *)
    reg [407:0] rows [0:511];

    always @(posedge clk) begin
        if (phase == 2'd2)
            rows[row_index] <= row;
        read_row <= rows[read_index];
    end

endmodule
