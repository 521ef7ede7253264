// ============================================================================
// link_timing.v  Crossing phase, board crossing counter and commands
// ============================================================================

// Crossing n starts with the core cycle whose deserialized group carries the
// first bit of fast-command word n. Commands of word n are presented as
// one-cycle pulses at phase 0 of crossing n + 2, with cmd_crossing = n.

module link_timing (
    input  wire        clk,
    input  wire        rst,
    input  wire        fc_aligned,
    input  wire        fc_strobe,
    input  wire        fc_good,
    input  wire [3:0]  fc_flags,
    input  wire [1:0]  fc_offset,
    input  wire        counter_clear,
    output reg  [1:0]  phase,
    output reg  [11:0] bx,
    output reg         timing_valid,
    output wire        l1a,
    output wire        bc0,
    output wire        resync,
    output wire        run_boundary,
    output reg  [11:0] cmd_crossing,
    output reg  [11:0] read_crossing,
    output reg  [5:0]  read_run,
    output reg  [17:0] run_offset,
    output reg         counter_moved,
    output reg  [1:0]  fc_slot,
    output reg  [7:0]  bc0_errors
);

    localparam [11:0] LAST_CROSSING = 12'd3563;
    localparam        L1A_BIT       = 3;
    localparam        BC0_BIT       = 2;
    localparam        RESYNC_BIT    = 1;

    reg [3:0] pending;
    reg [3:0] command;

    // The last phase is registered from the next phase's terms, because
    // the counters, the offsets and the command outputs all load in it
    reg       last_phase;

    initial begin
        pending = 4'd0;
        command = 4'd0;
        phase         = 2'd0;
        last_phase    = 1'b0;
        bx            = 12'd0;
        timing_valid  = 1'b0;
        cmd_crossing  = 12'd0;
        read_crossing = 12'd0;
        read_run      = 6'd0;
        run_offset    = 18'd0;
        bc0_errors    = 8'd0;
        fc_slot       = 2'd0;
    end

    wire locked_word = fc_aligned & fc_strobe;
    wire start_orbit = fc_aligned & pending[BC0_BIT];
    wire stop_timing = fc_aligned & pending[RESYNC_BIT];

    function [11:0] next_crossing;
        input [11:0] crossing;
        next_crossing = (crossing == LAST_CROSSING) ? 12'd0 : crossing + 12'd1;
    endfunction

    // Phase follows the word boundary of the fast-command link
    wire [1:0] phase_next = locked_word ? ((fc_offset == 2'd0) ? 2'd0 : 2'd1) :
                            last_phase  ? 2'd0 : phase + 2'd1;

    // The slot moves in the cycle that the phase takes the new boundary, so
    // a realignment is one move of the output word boundary, never two
    always @(posedge clk) begin
        phase      <= phase_next;
        last_phase <= ~locked_word & (phase == 2'd1);
        if (locked_word)
            fc_slot <= 2'd0 - fc_offset;
    end

    // Command capture and presentation
    always @(posedge clk) begin
        if (rst) begin
            pending <= 4'd0;
            command <= 4'd0;
        end else begin
            if (locked_word)
                pending <= fc_good ? fc_flags : 4'd0;
            else if (last_phase)
                pending <= 4'd0;
            command <= (last_phase & fc_aligned) ? pending : 4'd0;
        end
    end

    // Crossing counters, restarted by BC0
    always @(posedge clk) begin
        if (last_phase) begin
            if (start_orbit) begin
                bx            <= 12'd2;
                cmd_crossing  <= 12'd0;
                read_crossing <= LAST_CROSSING;
            end else begin
                bx            <= next_crossing(bx);
                cmd_crossing  <= next_crossing(cmd_crossing);
                read_crossing <= next_crossing(read_crossing);
            end
        end
    end

    // Running count of the read crossing, never restarted, for the
    // crossing buffers, whose sixteen slots must follow each other through
    // the orbit wrap. run_offset holds the running count minus the
    // read crossing, as it is for a word of N bits 11 and 10 equal to 00,
    // 01 or 10, and 11: it grows by 44 (3,564 mod 64) at each wrap, so a
    // word of the next orbit takes 44 more and one of the last orbit 44
    // less. Both candidates for the next crossing, with and without a BC0,
    // are formed while the counters hold, so the last phase only picks one.
    function [17:0] offsets;
        input [5:0] run;
        input [1:0] zone;
        input [5:0] crossing_low;
        reg   [5:0] base;
        begin
            base    = run - crossing_low;
            offsets = {(zone == 2'b00) ? base - 6'd44 : base,
                       base,
                       zone[1] ? base + 6'd44 : base};
        end
    endfunction

    // Bits 9 to 6 of the next crossing pick no offset
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] crossing_on = next_crossing(read_crossing);
    /* verilator lint_on UNUSEDSIGNAL */

    reg [17:0] offset_on;
    reg [17:0] offset_bc0;
    reg        orbit_end;

    initial begin
        offset_on  = 18'd0;
        offset_bc0 = 18'd0;
        orbit_end  = 1'b0;
        counter_moved = 1'b0;
    end

    always @(posedge clk) begin
        offset_on  <= offsets(read_run + 6'd1, crossing_on[11:10], crossing_on[5:0]);
        offset_bc0 <= offsets(read_run + 6'd1, LAST_CROSSING[11:10], LAST_CROSSING[5:0]);
        orbit_end  <= (read_crossing == LAST_CROSSING - 12'd1);
    end

    always @(posedge clk)
        if (last_phase) begin
            read_run   <= read_run + 6'd1;
            run_offset  <= start_orbit ? offset_bc0 : offset_on;
        end

    // A BC0 that moves the counter changes the offset, so the words already
    // placed would be read in the wrong crossings. The buffers drop them on
    // this pulse, in the first cycle of the next crossing, before its read.
    always @(posedge clk)
        counter_moved <= last_phase & start_orbit & ~orbit_end;

    // Timing state: valid from a BC0, cleared by resync until the next BC0
    always @(posedge clk) begin
        if (rst | ~fc_aligned)
            timing_valid <= 1'b0;
        else if (last_phase & start_orbit)
            timing_valid <= 1'b1;
        else if (last_phase & stop_timing)
            timing_valid <= 1'b0;
    end

    // A BC0 is on time when the running count would have reached 2 as well
    always @(posedge clk) begin
        if (rst | counter_clear)
            bc0_errors <= 8'd0;
        else if (last_phase & start_orbit & timing_valid &
                 (bx != 12'd1) & (bc0_errors != 8'hff))
            bc0_errors <= bc0_errors + 8'd1;
    end

    // L1A and run boundary carry a crossing number, so they wait for valid timing
    assign l1a          = command[L1A_BIT] & timing_valid;
    assign bc0          = command[BC0_BIT];
    assign resync       = command[RESYNC_BIT];
    assign run_boundary = command[0] & timing_valid;

endmodule
