// ============================================================================
// readout_tx.v  Event records into readout datagrams
// ============================================================================

module readout_tx (
    input  wire         clk,
    input  wire         rst,
    input  wire [15:0]  session,

    // Settings
    input  wire         enable,
    input  wire [7:0]   window,
    input  wire [47:0]  dest_mac,
    input  wire [31:0]  dest_ip,
    input  wire [15:0]  dest_port,
    input  wire [15:0]  acknowledged,
    output reg  [15:0]  next_sequence,
    output reg          held,
    output reg  [31:0]  records_sent,
    output wire         restart,

    // Derandomizer
    input  wire         read_open,
    input  wire         read_ready,
    input  wire [6:0]   read_record,
    output reg  [8:0]   read_address,
    input  wire [431:0] read_data,
    output reg          read_release,
    output wire         read_hold,

    // Datagram stream
    output reg          ro_valid,
    input  wire         ro_ready,
    output reg  [7:0]   ro_data,
    output reg          ro_last,
    output wire [15:0]  ro_length,
    output reg  [47:0]  ro_dst_mac,
    output reg  [31:0]  ro_dst_ip,
    output reg  [15:0]  ro_dst_port
);

    localparam [15:0] DATAGRAM_BYTES = 16'd232;
    localparam [15:0] LAST_SEQUENCE  = 16'hffff;

    localparam [1:0]  IDLE    = 2'd0,
                      PREPARE = 2'd1,
                      SEND    = 2'd2;

    assign ro_length = DATAGRAM_BYTES;

    initial begin
        next_sequence = 16'd1;
        held          = 1'b0;
        records_sent  = 32'd0;
        read_address  = 9'd0;
        read_release  = 1'b0;
        ro_valid      = 1'b0;
        ro_data       = 8'd0;
        ro_last       = 1'b0;
        ro_dst_mac    = 48'd0;
        ro_dst_ip     = 32'd0;
        ro_dst_port   = 16'd0;
    end

    // ========================================================================
    // Enable edge and window
    // ========================================================================
    reg        enable_seen = 1'b0;
    reg [16:0] outstanding = 17'd0;

    always @(posedge clk)
        enable_seen <= rst ? 1'b0 : enable;

    assign restart = enable && !enable_seen && !rst;

    // Sequences run 1 to 65535, so differences are taken modulo 65535. The
    // result is registered twice, and a start waits three cycles after each
    // release, so it never sees a window older than the last sequence.
    reg        window_open = 1'b0;
    reg [1:0]  settle      = 2'd0;

    always @(posedge clk) begin
        if (next_sequence >= acknowledged)
            outstanding <= {1'b0, next_sequence} - {1'b0, acknowledged};
        else
            outstanding <= {1'b0, next_sequence} + {1'b0, LAST_SEQUENCE} - {1'b0, acknowledged};
        window_open <= (outstanding == {1'b0, LAST_SEQUENCE} ? 17'd0 : outstanding) < {9'd0, window};
    end

    // ========================================================================
    // Datagram sequencing
    // ========================================================================
    reg  [1:0]   state          = IDLE;
    reg  [2:0]   step           = 3'd0;
    reg  [31:0]  event_number   = 32'd0;
    reg  [15:0]  frame_sequence = 16'd0;
    reg  [15:0]  frame_session  = 16'd0;
    reg  [15:0]  side_refused   = 16'd0;
    reg  [11:0]  side_first     = 12'd0;
    reg  [599:0] stream         = 600'd0;
    reg  [1:0]   row_number     = 2'd0;
    reg  [6:0]   column         = 7'd0;

    // An enable in the middle of a datagram restarts the sequence after it
    reg  restart_pending = 1'b0;
    wire restart_due     = (restart || restart_pending) && state == IDLE;

    always @(posedge clk)
        if (rst || restart_due)
            restart_pending <= 1'b0;
        else if (restart)
            restart_pending <= 1'b1;

    wire start = state == IDLE && !read_release && settle == 2'd0 && read_ready && enable &&
                 enable_seen && !restart_pending && window_open && !rst;

    always @(posedge clk)
        if (rst || read_release)
            settle <= 2'd3;
        else if (settle != 2'd0)
            settle <= settle - 2'd1;

    assign read_hold = start || state != IDLE;

    // The bytes leave from the top of one shift register. It first holds the
    // 24 header bytes and row 0, and then each following row; the zeros
    // shifted in behind a row give its pad byte.
    reg  sending    = 1'b0;
    reg  at_pad     = 1'b0;
    wire advance    = sending && (!ro_valid || ro_ready);
    wire before_pad = (row_number == 2'd0) ? column == 7'd74 : column == 7'd50;

    always @(posedge clk) begin
        read_release <= 1'b0;
        if (rst) begin
            state    <= IDLE;
            sending  <= 1'b0;
            ro_valid <= 1'b0;
            ro_last  <= 1'b0;
        end else case (state)
            IDLE:
                if (start) begin
                    state          <= PREPARE;
                    step           <= 3'd0;
                    read_address   <= {read_record, 2'd1};
                    frame_sequence <= next_sequence;
                    frame_session  <= session;
                    ro_dst_mac     <= dest_mac;
                    ro_dst_ip      <= dest_ip;
                    ro_dst_port    <= dest_port;
                end

            // Rows 1, 2 and 0 in turn, each three cycles after its address;
            // their low 24 bits hold the header fields
            PREPARE: begin
                step <= step + 3'd1;
                case (step)
                    3'd0: read_address <= {read_record, 2'd2};
                    3'd1: read_address <= {read_record, 2'd0};
                    3'd2: begin
                        read_address <= {read_record, 2'd1};
                        side_refused <= read_data[15:0];
                    end
                    3'd3: side_first <= read_data[11:0];
                    default: begin
                        state      <= SEND;
                        sending    <= 1'b1;
                        at_pad     <= 1'b0;
                        row_number <= 2'd0;
                        column     <= 7'd0;
                    end
                endcase
            end

            // Each next row is read long before the pad byte of the row before
            SEND:
                if (ro_valid && ro_ready && ro_last) begin
                    state        <= IDLE;
                    sending      <= 1'b0;
                    ro_valid     <= 1'b0;
                    ro_last      <= 1'b0;
                    read_release <= 1'b1;
                end else if (advance) begin
                    ro_valid <= 1'b1;
                    ro_data  <= stream[599:592];
                    column   <= column + 7'd1;
                    at_pad   <= before_pad;
                    if (at_pad) begin
                        ro_last      <= row_number == 2'd3;
                        column       <= 7'd0;
                        row_number   <= row_number + 2'd1;
                        read_address <= {read_record, row_number + 2'd2};
                    end
                end

            default: state <= IDLE;
        endcase
    end

    // The stream is loaded at the end of PREPARE and moves on every advance.
    // It also moves when the last byte is taken, after which it is not read,
    // so its 600 enables depend on three registers only.
    wire load_stream = state == PREPARE && step[2];

    always @(posedge clk)
        if (load_stream)
            stream <= {16'h4C32, frame_sequence, frame_session, 16'h0001,
                       8'hEB, 8'h01, 16'd56,
                       event_number,
                       side_refused, 4'h0, read_data[11:0],
                       8'd0, read_data[23:12], side_first,
                       read_data[431:24]};
        else if (advance)
            stream <= at_pad ? {read_data[431:24], 192'd0} : {stream[591:0], 8'h00};

    // ========================================================================
    // Sequence, event number and counts
    // ========================================================================
    always @(posedge clk) begin
        if (rst || restart_due)
            next_sequence <= 16'd1;
        else if (read_release)
            next_sequence <= (next_sequence == LAST_SEQUENCE) ? 16'd1 : next_sequence + 16'd1;

        if (rst || !read_open)
            event_number <= 32'd0;
        else if (read_release)
            event_number <= event_number + 32'd1;

        if (rst)
            records_sent <= 32'd0;
        else if (read_release && records_sent != 32'hffff_ffff)
            records_sent <= records_sent + 32'd1;

        held <= enable && read_ready && !window_open && state == IDLE;
    end

endmodule
