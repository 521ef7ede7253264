// ============================================================================
// reg_engine.v  Register protocol engine over UDP
// ============================================================================

module reg_engine #(
    parameter TIMEOUT_CYCLES = 65536,
    parameter GUARD_CYCLES   = 16,
    parameter TAG_CHECK      = 1,
    parameter DECIDE_STALL   = 1
) (
    input  wire        clk,
    input  wire        rst,

    // Register datagrams in
    input  wire        rq_valid,
    output wire        rq_ready,
    input  wire [7:0]  rq_data,
    input  wire        rq_last,
    input  wire [47:0] rq_src_mac,
    input  wire [31:0] rq_src_ip,
    input  wire [15:0] rq_src_port,

    // Responses out
    output wire        rs_valid,
    input  wire        rs_ready,
    output reg  [7:0]  rs_data,
    output wire        rs_last,
    output wire [15:0] rs_length,
    output wire [47:0] rs_dst_mac,
    output wire [31:0] rs_dst_ip,
    output wire [15:0] rs_dst_port,

    // Status
    output reg  [15:0] session,
    input  wire        bridge_open,
    output wire        bridge_blocked,
    output wire        core_in_reset,

    // Board registers
    output wire        board_reg_valid,
    output wire        board_reg_write,
    output wire [31:0] board_reg_addr,
    output wire [31:0] board_reg_wdata,
    input  wire        board_reg_done,
    input  wire [1:0]  board_reg_status,
    input  wire [7:0]  board_reg_reason,
    input  wire [31:0] board_reg_rdata,
    input  wire        board_reg_in_reset,

    // Always-on registers
    output wire        aon_reg_valid,
    output wire        aon_reg_write,
    output wire [31:0] aon_reg_addr,
    output wire [31:0] aon_reg_wdata,
    input  wire        aon_reg_done,
    input  wire [1:0]  aon_reg_status,
    input  wire [7:0]  aon_reg_reason,
    input  wire [31:0] aon_reg_rdata,
    input  wire        aon_reg_in_reset,

    // Flash registers
    output wire        fl_reg_valid,
    output wire        fl_reg_write,
    output wire [31:0] fl_reg_addr,
    output wire [31:0] fl_reg_wdata,
    input  wire        fl_reg_done,
    input  wire [1:0]  fl_reg_status,
    input  wire [7:0]  fl_reg_reason,
    input  wire [31:0] fl_reg_rdata,
    input  wire        fl_reg_in_reset,

    // Spy registers and SRAM
    output wire        spy_reg_valid,
    output wire        spy_reg_write,
    output wire [31:0] spy_reg_addr,
    output wire [31:0] spy_reg_wdata,
    input  wire        spy_reg_done,
    input  wire [1:0]  spy_reg_status,
    input  wire [7:0]  spy_reg_reason,
    input  wire [31:0] spy_reg_rdata,
    input  wire        spy_reg_in_reset,

    // Register bridge crossing
    output wire        bridge_request,
    output wire [3:0]  bridge_request_tag,
    output wire        bridge_request_flush,
    output wire        bridge_request_write,
    output wire [31:0] bridge_request_address,
    output wire [6:0]  bridge_request_count,
    output wire        bridge_store_write,
    output wire [5:0]  bridge_store_index,
    output wire [31:0] bridge_store_word,
    input  wire        bridge_take,
    input  wire        bridge_ack,
    input  wire [3:0]  bridge_ack_tag,
    input  wire        bridge_ack_flush,
    input  wire [7:0]  bridge_ack_status,
    input  wire [6:0]  bridge_ack_count,
    output wire        bridge_ack_taken,
    output wire [5:0]  bridge_fetch_index,
    input  wire [31:0] bridge_fetch_word,
    input  wire        bridge_core_reset,
    output wire        bridge_reset_seen
);

    `include "reg_map.vh"

    localparam [15:0] MAGIC = 16'h4C31;

    localparam [7:0] OP_HELLO = 8'h01,
                     OP_READ  = 8'h02,
                     OP_WRITE = 8'h03;

    localparam [7:0] STATUS_OK              = 8'h00,
                     STATUS_BAD_REQUEST     = 8'h02,
                     STATUS_BAD_ADDRESS     = 8'h03,
                     STATUS_REFUSED         = 8'h04,
                     STATUS_WRONG_SESSION   = 8'h80,
                     STATUS_SEQUENCE_ERROR  = 8'h81,
                     STATUS_DOMAIN_IN_RESET = 8'h82,
                     STATUS_BRIDGE_CLOSED   = 8'h83,
                     STATUS_BRIDGE_BUSY     = 8'h84;

    // Request record: source, header, slot and the parse checks
    localparam RECORD_BITS = 96 + 16 + 16 + 8 + 8 + 32 + 2 + 3 + 3;

    function automatic [15:0] next_number;
        input [15:0] number;
        next_number = (number == 16'hFFFF) ? 16'd1 : number + 16'd1;
    endfunction

    // ========================================================================
    // Session and replay table
    // ========================================================================

    // The session register has no reset. It moves on in the first cycle
    // after every Ethernet reset except the one that follows configuration,
    // so it holds 1 after configuration and is never 0.
    reg reset_before;
    reg configured;

    initial begin
        session      = 16'd1;
        reset_before = 1'b1;
        configured   = 1'b0;
    end

    always @(posedge clk) begin
        reset_before <= rst;
        if (reset_before & ~rst) begin
            configured <= 1'b1;
            if (configured)
                session <= next_number(session);
        end
    end

    reg  [15:0] last;
    reg  [15:0] last_next;
    reg         stored;
    reg         stored_valid;

    // Stored headers, one per response buffer: sequence, opcode, status,
    // count, address
    reg  [15:0] buffer_sequence [0:1];
    reg  [7:0]  buffer_opcode   [0:1];
    reg  [7:0]  buffer_status   [0:1];
    reg  [6:0]  buffer_count    [0:1];
    reg  [31:0] buffer_address  [0:1];

    // ========================================================================
    // Parse
    // ========================================================================
    localparam [2:0] P_RECEIVE = 3'd0,
                     P_MATCH   = 3'd1,
                     P_RANGE   = 3'd2,
                     P_CHECK   = 3'd3,
                     P_FULL    = 3'd4;

    reg  [2:0]  parse_state;
    reg         decide_valid;
    reg  [15:0] byte_count;
    reg  [15:0] body_count;
    reg         in_body;
    reg  [95:0] header;
    reg  [23:0] word_bytes;
    reg  [1:0]  parse_slot;
    reg         parse_drop;
    reg  [95:0] parse_source;
    reg  [MAP_RANGES-1:0] range_match;
    reg  [2:0]  range_region;
    reg  [31:0] range_end;
    reg  [32:0] last_word;
    reg         hello_checked;
    reg         malformed_checked;
    reg  [RECORD_BITS-1:0] parse_record;

    reg         slot_write;
    reg  [7:0]  slot_write_address;
    reg  [31:0] slot_write_word;

    assign rq_ready = (parse_state == P_RECEIVE);

    wire        accept_byte = rq_valid & rq_ready;
    wire [15:0] header_magic    = header[95:80];
    wire [15:0] header_session  = header[79:64];
    wire [15:0] header_sequence = header[63:48];
    wire [7:0]  header_opcode   = header[47:40];
    wire [7:0]  header_count    = header[39:32];
    wire [31:0] header_address  = header[31:0];

    wire [13:0] body_words = body_count[15:2];
    wire        ragged     = (body_count[1:0] != 2'd0);
    wire        hello      = (header_opcode == OP_HELLO) & ~ragged;
    wire        count_ok   = (header_count != 8'd0) & (header_count <= 8'd64);
    wire [13:0] expected   = (header_opcode == OP_WRITE) ? {6'd0, header_count} : 14'd0;
    wire        malformed  = ~hello & (ragged | ((header_opcode != OP_READ) & (header_opcode != OP_WRITE)) |
                                       ~count_ok | (body_words != expected));
    wire        mapped     = (range_region != REGION_NONE) & (last_word <= {1'b0, range_end});

    reg     [66:0]           entry;
    reg     [MAP_RANGES-1:0] match;
    reg     [34:0]           selected;
    integer                  range;

    always @(*) begin
        match    = {MAP_RANGES{1'b0}};
        selected = 35'd0;
        for (range = 0; range < MAP_RANGES; range = range + 1) begin
            entry        = map_entry(range);
            match[range] = (header_address >= entry[63:32]) && (header_address <= entry[31:0]);
            if (range_match[range])
                selected = selected | {entry[66:64], entry[31:0]};
        end
    end

    // The header and the body count hold from the cycle after the last
    // byte to P_CHECK, so the last word and the format checks are
    // registered in P_MATCH, next to the range match, and only the end
    // compare is left for P_CHECK
    always @(posedge clk) begin
        last_word                 <= {1'b0, header_address} + {25'd0, header_count} - 33'd1;
        range_match               <= match;
        {range_region, range_end} <= selected;
        hello_checked             <= hello;
        malformed_checked         <= malformed;
    end

    always @(posedge clk) begin
        slot_write <= 1'b0;

        if (rst) begin
            parse_state <= P_RECEIVE;
            byte_count  <= 16'd0;
            body_count  <= 16'd0;
            in_body     <= 1'b0;
            parse_drop  <= 1'b0;
            parse_slot  <= 2'd0;
        end else case (parse_state)
            P_RECEIVE:
                if (accept_byte) begin
                    if (byte_count != 16'hFFFF)
                        byte_count <= byte_count + 16'd1;
                    if (!in_body) begin
                        header  <= {header[87:0], rq_data};
                        in_body <= (byte_count == 16'd11);
                    end else begin
                        if (body_count != 16'hFFFF)
                            body_count <= body_count + 16'd1;
                        word_bytes <= {word_bytes[15:0], rq_data};
                        if (body_count[1:0] == 2'd3 && body_count[15:8] == 8'd0) begin
                            slot_write         <= 1'b1;
                            slot_write_address <= {parse_slot, body_count[7:2]};
                            slot_write_word    <= {word_bytes, rq_data};
                        end
                    end
                    if (byte_count == 16'd0)
                        parse_source <= {rq_src_mac, rq_src_ip, rq_src_port};
                    if (rq_last) begin
                        parse_drop  <= (byte_count < 16'd11);
                        parse_state <= P_MATCH;
                    end
                end

            // The ranges are disjoint, so every range is compared at once
            // and the one that matches is selected in the next cycle
            P_MATCH: parse_state <= P_RANGE;
            P_RANGE: parse_state <= P_CHECK;

            // Short datagrams and foreign magic numbers leave no trace
            P_CHECK:
                if (parse_drop | (header_magic != MAGIC)) begin
                    byte_count  <= 16'd0;
                    body_count  <= 16'd0;
                    in_body     <= 1'b0;
                    parse_drop  <= 1'b0;
                    parse_state <= P_RECEIVE;
                end else begin
                    parse_record <= {parse_source, header_session, header_sequence, header_opcode,
                                     header_count, header_address, parse_slot,
                                     hello_checked, malformed_checked, ~mapped, range_region};
                    parse_state  <= P_FULL;
                end

            P_FULL:
                if (~decide_valid) begin
                    byte_count  <= 16'd0;
                    body_count  <= 16'd0;
                    in_body     <= 1'b0;
                    parse_slot  <= parse_slot + 2'd1;
                    parse_state <= P_RECEIVE;
                end

            default: parse_state <= P_RECEIVE;
        endcase
    end

    // ========================================================================
    // Decide
    // ========================================================================
    reg  [RECORD_BITS-1:0] decide_record;

    wire [95:0] decide_source   = decide_record[RECORD_BITS-1 -: 96];
    wire [15:0] decide_session  = decide_record[RECORD_BITS-97 -: 16];
    wire [15:0] decide_sequence = decide_record[RECORD_BITS-113 -: 16];
    wire [7:0]  decide_opcode   = decide_record[RECORD_BITS-129 -: 8];
    wire [31:0] decide_address  = decide_record[RECORD_BITS-145 -: 32];
    wire        decide_hello    = decide_record[5];
    wire        decide_bad      = decide_record[4];
    wire        decide_unmapped = decide_record[3];
    wire [2:0]  decide_region   = decide_record[2:0];

    reg region_in_reset;
    always @(*)
        case (decide_region)
            REGION_BOARD: region_in_reset = board_reg_in_reset;
            REGION_AON:   region_in_reset = aon_reg_in_reset;
            REGION_FLASH: region_in_reset = fl_reg_in_reset;
            REGION_SPY:   region_in_reset = spy_reg_in_reset;
            REGION_CORE:  region_in_reset = core_in_reset;
            default:      region_in_reset = 1'b0;
        endcase

    wire bridge_idle;

    // The seven answers, first match wins
    localparam [2:0] ANSWER_HELLO   = 3'd0,
                     ANSWER_REFUSE  = 3'd1,
                     ANSWER_REPLAY  = 3'd2,
                     ANSWER_EXECUTE = 3'd3;

    reg [2:0] choice;
    reg [7:0] choice_status;
    always @(*) begin
        choice        = ANSWER_EXECUTE;
        choice_status = STATUS_OK;
        if (decide_hello)
            choice = ANSWER_HELLO;
        else if (decide_session != session) begin
            choice        = ANSWER_REFUSE;
            choice_status = STATUS_WRONG_SESSION;
        end else if (last != 16'd0 && decide_sequence == last)
            choice = ANSWER_REPLAY;
        else if (decide_sequence != last_next) begin
            choice        = ANSWER_REFUSE;
            choice_status = STATUS_SEQUENCE_ERROR;
        end else if (decide_bad | decide_unmapped)
            choice = ANSWER_EXECUTE;
        else if (region_in_reset) begin
            choice        = ANSWER_REFUSE;
            choice_status = STATUS_DOMAIN_IN_RESET;
        end else if (decide_region == REGION_CORE && !bridge_open) begin
            choice        = ANSWER_REFUSE;
            choice_status = STATUS_BRIDGE_CLOSED;
        end else if (decide_region == REGION_CORE && !bridge_idle) begin
            choice        = ANSWER_REFUSE;
            choice_status = STATUS_BRIDGE_BUSY;
        end
    end

    // The answer is registered, and the decide stage acts on it in a later
    // cycle only if its record and the replay table have not moved since,
    // so every decision sees the table as the last commit left it.
    reg [2:0] answer;
    reg [7:0] refusal;
    reg       decided;
    wire      commit_push;
    wire      decide_job, decide_issue;

    always @(posedge clk) begin
        answer  <= choice;
        refusal <= choice_status;
        decided <= ~rst & decide_valid & ~decide_job & ~decide_issue & ~commit_push;
    end

    // ========================================================================
    // Transmit queue
    // ========================================================================

    // A job: buffer flag and index, header fields, one inline data word and
    // the destination
    localparam JOB_BITS = 1 + 1 + 16 + 8 + 8 + 7 + 32 + 32 + 96;

    // Two entries written only from the push data, with a head and a tail
    // pointer, so a pop moves no job
    reg  [JOB_BITS-1:0] queue_job   [0:1];
    reg  [8:0]          queue_final [0:1];
    reg  [1:0]          queue_count;
    reg  [1:0]          queue_held;
    reg                 queue_head;
    reg                 queue_tail;
    wire                queue_pop;
    wire                queue_full = queue_count[1];

    wire entry0_buffer = queue_job[0][JOB_BITS-1];
    wire entry0_index  = queue_job[0][JOB_BITS-2];
    wire entry1_buffer = queue_job[1][JOB_BITS-1];
    wire entry1_index  = queue_job[1][JOB_BITS-2];

    // Buffers named by a queued or transmitting job
    wire [1:0] referenced = ({2{queue_held[0] & entry0_buffer}} & {entry0_index, ~entry0_index}) |
                            ({2{queue_held[1] & entry1_buffer}} & {entry1_index, ~entry1_index});

    // ========================================================================
    // Execute
    // ========================================================================
    // The execute stage leaves the session, the hello flag and the top
    // count bit unread
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [RECORD_BITS-1:0] execute_record;
    /* verilator lint_on UNUSEDSIGNAL */
    reg                    execute_valid;
    reg                    commit_valid;

    wire [95:0] execute_source   = execute_record[RECORD_BITS-1 -: 96];
    wire [15:0] execute_sequence = execute_record[RECORD_BITS-113 -: 16];
    wire [7:0]  execute_opcode   = execute_record[RECORD_BITS-129 -: 8];
    wire [6:0]  execute_count    = execute_record[RECORD_BITS-138 -: 7];
    wire [31:0] execute_address  = execute_record[RECORD_BITS-145 -: 32];
    wire [1:0]  execute_slot     = execute_record[7:6];
    wire        execute_bad      = execute_record[4];
    wire        execute_unmapped = execute_record[3];
    wire [2:0]  execute_region   = execute_record[2:0];

    // Decoded with the record, so the port answers pass no region decode
    reg         execute_write;
    reg  [3:0]  execute_target;
    reg         execute_spy;

    localparam [2:0] X_START  = 3'd0,
                     X_FETCH  = 3'd1,
                     X_LOAD   = 3'd2,
                     X_ACCESS = 3'd3,
                     X_BRIDGE = 3'd4,
                     X_DONE   = 3'd5;

    reg  [2:0]  execute_state;
    reg  [5:0]  execute_index;
    reg         execute_last;
    reg  [7:0]  execute_status;
    reg  [6:0]  execute_words;
    reg         port_valid;
    reg  [31:0] port_addr;
    reg  [31:0] port_wdata;

    wire [31:0] slot_word;
    wire [5:0]  bridge_slot_index;
    wire [5:0]  slot_read_index = (execute_state == X_BRIDGE) ? bridge_slot_index : execute_index;

    reg_ram #(.ADDRESS_BITS(8)) slot_ram (
        .write_clk     (clk),
        .write_enable  (slot_write),
        .write_address (slot_write_address),
        .write_data    (slot_write_word),
        .read_clk      (clk),
        .read_address  ({execute_slot, slot_read_index}),
        .read_data     (slot_word)
    );

    // Direct target ports
    reg         port_done;
    reg  [1:0]  port_status;
    reg  [7:0]  port_reason;
    reg  [31:0] port_rdata;
    // execute_target is one-hot: board, always-on, flash, and any other
    // region, which reads the spy port
    always @(*)
        {port_done, port_status, port_reason, port_rdata} =
            ({43{execute_target[0]}} & {board_reg_done, board_reg_status, board_reg_reason, board_reg_rdata}) |
            ({43{execute_target[1]}} & {aon_reg_done, aon_reg_status, aon_reg_reason, aon_reg_rdata}) |
            ({43{execute_target[2]}} & {fl_reg_done, fl_reg_status, fl_reg_reason, fl_reg_rdata}) |
            ({43{execute_target[3]}} & {spy_reg_done, spy_reg_status, spy_reg_reason, spy_reg_rdata});

    assign board_reg_valid = port_valid & execute_target[0];
    assign aon_reg_valid   = port_valid & execute_target[1];
    assign fl_reg_valid    = port_valid & execute_target[2];
    assign spy_reg_valid   = port_valid & execute_spy;
    assign board_reg_write = execute_write;
    assign aon_reg_write   = execute_write;
    assign fl_reg_write    = execute_write;
    assign spy_reg_write   = execute_write;
    assign board_reg_addr  = port_addr;
    assign aon_reg_addr    = port_addr;
    assign fl_reg_addr     = port_addr;
    assign spy_reg_addr    = port_addr;
    assign board_reg_wdata = port_wdata;
    assign aon_reg_wdata   = port_wdata;
    assign fl_reg_wdata    = port_wdata;
    assign spy_reg_wdata   = port_wdata;

    // Result RAM, read back by the commit stage
    reg         result_write;
    reg  [5:0]  result_index;
    reg  [31:0] result_word;
    wire        bridge_result_write;
    wire [5:0]  bridge_result_index;
    wire [31:0] bridge_result_word;
    reg  [5:0]  commit_read_index;
    wire [31:0] commit_word;

    reg_ram result_ram (
        .write_clk     (clk),
        .write_enable  (result_write | bridge_result_write),
        .write_address (bridge_result_write ? bridge_result_index : result_index),
        .write_data    (bridge_result_write ? bridge_result_word : result_word),
        .read_clk      (clk),
        .read_address  (commit_read_index),
        .read_data     (commit_word)
    );

    // Bridge, Ethernet half
    reg         bridge_start;
    wire        bridge_done;
    wire [7:0]  bridge_status;
    wire [6:0]  bridge_count;

    reg_bridge_eth #(
        .TIMEOUT_CYCLES (TIMEOUT_CYCLES),
        .GUARD_CYCLES   (GUARD_CYCLES),
        .TAG_CHECK      (TAG_CHECK)
    ) bridge (
        .clk                    (clk),
        .rst                    (rst),
        .start                  (bridge_start),
        .start_write            (execute_write),
        .start_address          (execute_address),
        .start_count            (execute_count),
        .fetch_index            (bridge_slot_index),
        .fetch_word             (slot_word),
        .result_write           (bridge_result_write),
        .result_index           (bridge_result_index),
        .result_word            (bridge_result_word),
        .done                   (bridge_done),
        .done_status            (bridge_status),
        .done_count             (bridge_count),
        .idle                   (bridge_idle),
        .blocked                (bridge_blocked),
        .core_in_reset          (core_in_reset),
        .bridge_request         (bridge_request),
        .bridge_request_tag     (bridge_request_tag),
        .bridge_request_flush   (bridge_request_flush),
        .bridge_request_write   (bridge_request_write),
        .bridge_request_address (bridge_request_address),
        .bridge_request_count   (bridge_request_count),
        .bridge_store_write     (bridge_store_write),
        .bridge_store_index     (bridge_store_index),
        .bridge_store_word      (bridge_store_word),
        .bridge_take            (bridge_take),
        .bridge_ack             (bridge_ack),
        .bridge_ack_tag         (bridge_ack_tag),
        .bridge_ack_flush       (bridge_ack_flush),
        .bridge_ack_status      (bridge_ack_status),
        .bridge_ack_count       (bridge_ack_count),
        .bridge_ack_taken       (bridge_ack_taken),
        .bridge_fetch_index     (bridge_fetch_index),
        .bridge_fetch_word      (bridge_fetch_word),
        .bridge_core_reset      (bridge_core_reset),
        .bridge_reset_seen      (bridge_reset_seen)
    );

    // ========================================================================
    // Commit
    // ========================================================================
    reg  [95:0] commit_source;
    reg  [15:0] commit_sequence;
    reg  [7:0]  commit_opcode;
    reg  [7:0]  commit_status;
    reg  [6:0]  commit_count;
    reg  [31:0] commit_address;
    reg         commit_copying;
    reg         commit_copied;
    reg  [6:0]  commit_step;
    reg         commit_step_valid;
    reg  [5:0]  commit_step_index;
    reg         buffer_write;
    reg  [6:0]  buffer_write_address;
    reg  [31:0] buffer_write_word;

    wire commit_target = stored_valid ? ~stored : 1'b0;
    wire commit_start  = commit_valid & ~commit_copying & ~referenced[commit_target] & ~queue_full;
    assign commit_push = commit_copied & ~queue_full;

    // ========================================================================
    // Stage moves
    // ========================================================================
    wire stalled       = (DECIDE_STALL != 0) & (execute_valid | commit_valid);
    assign decide_job   = decide_valid & decided & ~stalled & (answer != ANSWER_EXECUTE) &
                         ~queue_full & ~((DECIDE_STALL == 0) & commit_push);
    assign decide_issue = decide_valid & decided & ~stalled & (answer == ANSWER_EXECUTE) & ~execute_valid;
    wire execute_leave = execute_valid & (execute_state == X_DONE) & ~commit_valid;

    // Jobs built by the decide stage
    reg [JOB_BITS-1:0] decide_job_word;
    always @(*) begin
        decide_job_word = {1'b0, 1'b0, decide_sequence, decide_opcode, refusal, 7'd0,
                           decide_address, 32'd0, decide_source};
        case (answer)
            ANSWER_HELLO:
                decide_job_word = {1'b0, 1'b0, decide_sequence, OP_HELLO, STATUS_OK, 7'd1,
                                   decide_address, 16'd0, last, decide_source};
            ANSWER_REPLAY:
                decide_job_word = {1'b1, stored, buffer_sequence[stored], buffer_opcode[stored],
                                   buffer_status[stored], buffer_count[stored], buffer_address[stored],
                                   32'd0, decide_source};
            ANSWER_REFUSE:
                if (refusal == STATUS_SEQUENCE_ERROR)
                    decide_job_word = {1'b0, 1'b0, decide_sequence, decide_opcode, refusal, 7'd1,
                                       decide_address, 16'd0, last, decide_source};
            default: ;
        endcase
    end

    wire [JOB_BITS-1:0] commit_job_word = {1'b1, commit_target, commit_sequence, commit_opcode,
                                           commit_status, commit_count, commit_address, 32'd0,
                                           commit_source};

    always @(posedge clk) begin
        if (rst) begin
            decide_valid  <= 1'b0;
            execute_valid <= 1'b0;
        end else begin
            if (parse_state == P_FULL && !decide_valid) begin
                decide_record <= parse_record;
                decide_valid  <= 1'b1;
            end else if (decide_job | decide_issue)
                decide_valid <= 1'b0;

            if (decide_issue) begin
                execute_record <= decide_record;
                execute_write  <= (decide_opcode == OP_WRITE);
                execute_target <= {decide_region != REGION_BOARD && decide_region != REGION_AON &&
                                   decide_region != REGION_FLASH,
                                   decide_region == REGION_FLASH,
                                   decide_region == REGION_AON,
                                   decide_region == REGION_BOARD};
                execute_spy    <= (decide_region == REGION_SPY);
                execute_valid  <= 1'b1;
            end else if (execute_leave)
                execute_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Execute sequence
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        result_write <= 1'b0;
        bridge_start <= 1'b0;

        if (rst) begin
            execute_state <= X_START;
            port_valid    <= 1'b0;
        end else case (execute_state)
            X_START:
                if (execute_valid) begin
                    execute_index  <= 6'd0;
                    execute_words  <= 7'd0;
                    execute_status <= STATUS_OK;
                    if (execute_bad) begin
                        execute_status <= STATUS_BAD_REQUEST;
                        execute_state  <= X_DONE;
                    end else if (execute_unmapped) begin
                        execute_status <= STATUS_BAD_ADDRESS;
                        execute_state  <= X_DONE;
                    end else if (execute_region == REGION_CORE) begin
                        bridge_start  <= 1'b1;
                        execute_state <= X_BRIDGE;
                    end else
                        execute_state <= X_FETCH;
                end

            // The slot RAM output is registered before the access. Index
            // and count hold until the access ends, so the last-word compare
            // is registered here as well.
            X_FETCH: begin
                port_addr     <= execute_address + {26'd0, execute_index};
                execute_last  <= ({1'b0, execute_index} + 7'd1 == execute_count);
                execute_state <= X_LOAD;
            end

            X_LOAD: begin
                port_valid    <= 1'b1;
                port_wdata    <= slot_word;
                execute_state <= X_ACCESS;
            end

            X_ACCESS:
                if (port_done) begin
                    port_valid <= 1'b0;
                    if (port_status == 2'd0) begin
                        result_write <= ~execute_write;
                        result_index <= execute_index;
                        result_word  <= port_rdata;
                        if (execute_last) begin
                            execute_words <= execute_write ? 7'd0 : execute_count;
                            execute_state <= X_DONE;
                        end else begin
                            execute_index <= execute_index + 6'd1;
                            execute_state <= X_FETCH;
                        end
                    end else if (port_status == 2'd1) begin
                        execute_status <= STATUS_BAD_ADDRESS;
                        execute_state  <= X_DONE;
                    end else begin
                        result_write   <= 1'b1;
                        result_index   <= 6'd0;
                        result_word    <= {8'd0, port_reason, 10'd0, execute_index};
                        execute_status <= STATUS_REFUSED;
                        execute_words  <= 7'd1;
                        execute_state  <= X_DONE;
                    end
                end

            X_BRIDGE:
                if (bridge_done) begin
                    execute_status <= bridge_status;
                    execute_words  <= bridge_count;
                    execute_state  <= X_DONE;
                end

            X_DONE:
                if (execute_leave)
                    execute_state <= X_START;

            default: execute_state <= X_START;
        endcase
    end

    // ------------------------------------------------------------------------
    // Commit sequence
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        buffer_write <= 1'b0;

        if (rst) begin
            commit_valid      <= 1'b0;
            commit_copying    <= 1'b0;
            commit_copied     <= 1'b0;
            commit_step_valid <= 1'b0;
            last              <= 16'd0;
            last_next         <= 16'd1;
            stored            <= 1'b0;
            stored_valid      <= 1'b0;
        end else begin
            if (execute_leave) begin
                commit_valid    <= 1'b1;
                commit_source   <= execute_source;
                commit_sequence <= execute_sequence;
                commit_opcode   <= execute_opcode;
                commit_status   <= execute_status;
                commit_count    <= execute_words;
                commit_address  <= execute_address;
            end

            if (commit_start) begin
                commit_copying    <= 1'b1;
                commit_step       <= 7'd0;
                commit_step_valid <= 1'b0;
                commit_read_index <= 6'd0;
            end

            // Result words move into the free buffer behind the read latency
            if (commit_copying) begin
                commit_step_valid    <= (commit_step != commit_count);
                commit_step_index    <= commit_step[5:0];
                buffer_write         <= commit_step_valid;
                buffer_write_address <= {commit_target, commit_step_index};
                buffer_write_word    <= commit_word;
                if (commit_step != commit_count) begin
                    commit_step       <= commit_step + 7'd1;
                    commit_read_index <= commit_step[5:0] + 6'd1;
                end else if (~commit_step_valid)
                    commit_copied <= 1'b1;
            end

            if (commit_push) begin
                buffer_sequence[commit_target] <= commit_sequence;
                buffer_opcode[commit_target]   <= commit_opcode;
                buffer_status[commit_target]   <= commit_status;
                buffer_count[commit_target]    <= commit_count;
                buffer_address[commit_target]  <= commit_address;
                last           <= commit_sequence;
                last_next      <= next_number(commit_sequence);
                stored         <= commit_target;
                stored_valid   <= 1'b1;
                commit_valid   <= 1'b0;
                commit_copying <= 1'b0;
                commit_copied  <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Queue
    // ------------------------------------------------------------------------
    // A decision is pushed only while the queue has room, so commit_copied
    // alone can choose the pushed job. The entries need no reset because
    // the held flags have one.
    wire                push       = commit_push | decide_job;
    wire [JOB_BITS-1:0] push_job   = commit_copied ? commit_job_word : decide_job_word;
    wire [8:0]          push_final = {push_job[JOB_BITS-35 -: 7], 2'b00} + 9'd12;

    always @(posedge clk) begin
        if (push) begin
            queue_job[queue_tail]   <= push_job;
            queue_final[queue_tail] <= push_final;
        end

        if (rst) begin
            queue_count <= 2'd0;
            queue_held  <= 2'b00;
            queue_head  <= 1'b0;
            queue_tail  <= 1'b0;
        end else begin
            queue_count <= queue_count + {1'b0, push} - {1'b0, queue_pop};
            if (queue_pop)
                queue_held[queue_head] <= 1'b0;
            if (push)
                queue_held[queue_tail] <= 1'b1;
            queue_head <= queue_head ^ queue_pop;
            queue_tail <= queue_tail ^ push;
        end
    end

    // ========================================================================
    // Transmit
    // ========================================================================
    // The head job is copied while the transmitter is idle. The head cannot
    // change between that copy and the end of the datagram, because a pop
    // needs a datagram in flight and a push into an empty queue starts
    // none in the same cycle.
    reg  [JOB_BITS-1:0] send_job;
    reg  [8:0]          send_final;
    reg                 send_at_final;

    wire [15:0] job_sequence = send_job[JOB_BITS-3 -: 16];
    wire [7:0]  job_opcode   = send_job[JOB_BITS-19 -: 8];
    wire [7:0]  job_status   = send_job[JOB_BITS-27 -: 8];
    wire [6:0]  job_count    = send_job[JOB_BITS-35 -: 7];
    wire [31:0] job_address  = send_job[JOB_BITS-42 -: 32];
    wire [31:0] job_word     = send_job[JOB_BITS-74 -: 32];
    wire [95:0] job_source   = send_job[95:0];
    wire        job_buffer   = send_job[JOB_BITS-1];
    wire        job_index    = send_job[JOB_BITS-2];

    reg         sending;
    reg  [8:0]  send_byte;
    reg  [31:0] send_word;
    reg  [5:0]  fetch_word_index;
    wire [31:0] buffer_word;

    reg_ram #(.ADDRESS_BITS(7)) buffer_ram (
        .write_clk     (clk),
        .write_enable  (buffer_write),
        .write_address (buffer_write_address),
        .write_data    (buffer_write_word),
        .read_clk      (clk),
        .read_address  ({job_index, fetch_word_index}),
        .read_data     (buffer_word)
    );

    wire [8:0] send_total = 9'd13 + {job_count, 2'b00};
    wire       send_take  = sending & rs_ready;
    wire       word_end   = (send_byte >= 9'd12) & (send_byte[1:0] == 2'd0);

    assign rs_valid    = sending;
    assign rs_last     = send_at_final;
    assign rs_length   = {7'd0, send_total};
    assign rs_dst_mac  = job_source[95:48];
    assign rs_dst_ip   = job_source[47:16];
    assign rs_dst_port = job_source[15:0];
    assign queue_pop   = send_take & rs_last;

    // Response header bytes 0 to 12, picked by the low bits of the count.
    // send_in_header is kept equal to send_byte < 13.
    reg       send_in_header;
    reg [7:0] header_data;
    reg [7:0] word_data;

    always @(*) begin
        case (send_byte[3:0])
            4'd0:    header_data = MAGIC[15:8];
            4'd1:    header_data = MAGIC[7:0];
            4'd2:    header_data = session[15:8];
            4'd3:    header_data = session[7:0];
            4'd4:    header_data = job_sequence[15:8];
            4'd5:    header_data = job_sequence[7:0];
            4'd6:    header_data = job_opcode;
            4'd7:    header_data = job_status;
            4'd8:    header_data = {1'b0, job_count};
            4'd9:    header_data = job_address[31:24];
            4'd10:   header_data = job_address[23:16];
            4'd11:   header_data = job_address[15:8];
            default: header_data = job_address[7:0];
        endcase
        case (send_byte[1:0])
            2'd1:    word_data = send_word[31:24];
            2'd2:    word_data = send_word[23:16];
            2'd3:    word_data = send_word[15:8];
            default: word_data = send_word[7:0];
        endcase
        rs_data = send_in_header ? header_data : word_data;
    end

    // The next data word is loaded as the last byte of the previous one
    // leaves; its buffer read was issued at least four cycles earlier.
    // send_at_final is kept equal to send_byte == send_final. A job's final
    // byte is 12 or more, so the flag is clear after a load or a restart.
    always @(posedge clk)
        if (rst) begin
            sending        <= 1'b0;
            send_byte      <= 9'd0;
            send_in_header <= 1'b1;
            send_at_final  <= (send_final == 9'd0);
        end else if (!sending) begin
            send_job         <= queue_job[queue_head];
            send_byte        <= 9'd0;
            send_in_header   <= 1'b1;
            send_final       <= queue_final[queue_head];
            send_at_final    <= 1'b0;
            fetch_word_index <= 6'd0;
            sending          <= queue_held[queue_head] & ~queue_pop;
        end else if (send_take) begin
            send_byte      <= send_byte + 9'd1;
            send_in_header <= (send_byte < 9'd12);
            send_at_final  <= (send_byte + 9'd1 == send_final);
            if (word_end) begin
                send_word        <= job_buffer ? buffer_word : job_word;
                fetch_word_index <= fetch_word_index + 6'd1;
            end
            if (rs_last) begin
                sending          <= 1'b0;
                send_byte        <= 9'd0;
                send_in_header   <= 1'b1;
                send_at_final    <= 1'b0;
                fetch_word_index <= 6'd0;
            end
        end

endmodule
