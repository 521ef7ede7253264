// ============================================================================
// reg_bridge_core.v  Register bridge, core half
// ============================================================================

// The Ethernet half sees the core reset level itself, so a reset with the
// core clock stopped is seen at once, and a mark that the reset sets and
// that falls only after the Ethernet half has seen it and at least
// HOLD_CYCLES core cycles after the reset ended. The hold keeps every mark
// wide enough for the Ethernet synchronizer, so a second core reset right
// behind a first one is never missed. The core half takes no transfer
// while the mark is high. The OR is glitch-free because the mark is high
// whenever the reset falls.

module reg_bridge_core #(
    parameter HOLD_CYCLES = 16
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        eth_clk,

    // Crossing from the Ethernet half
    input  wire        bridge_request,
    input  wire [3:0]  bridge_request_tag,
    input  wire        bridge_request_flush,
    input  wire        bridge_request_write,
    input  wire [31:0] bridge_request_address,
    input  wire [6:0]  bridge_request_count,
    input  wire        bridge_store_write,
    input  wire [5:0]  bridge_store_index,
    input  wire [31:0] bridge_store_word,
    output reg         bridge_take,
    output reg         bridge_ack,
    output reg  [3:0]  bridge_ack_tag,
    output reg         bridge_ack_flush,
    output reg  [7:0]  bridge_ack_status,
    output reg  [6:0]  bridge_ack_count,
    input  wire        bridge_ack_taken,
    input  wire [5:0]  bridge_fetch_index,
    output wire [31:0] bridge_fetch_word,
    output wire        bridge_core_reset,
    input  wire        bridge_reset_seen,

    // Core register port
    output reg         core_reg_valid,
    output reg         core_reg_write,
    output reg  [31:0] core_reg_addr,
    output reg  [31:0] core_reg_wdata,
    input  wire        core_reg_done,
    input  wire [1:0]  core_reg_status,
    input  wire [7:0]  core_reg_reason,
    input  wire [31:0] core_reg_rdata
);

    localparam [7:0] STATUS_OK          = 8'h00,
                     STATUS_BAD_ADDRESS = 8'h03,
                     STATUS_REFUSED     = 8'h04;

    localparam [1:0] PORT_OK          = 2'd0,
                     PORT_BAD_ADDRESS = 2'd1;

    // One-hot state
    localparam S_IDLE   = 0,
               S_HELD   = 1,
               S_FETCH  = 2,
               S_LOAD   = 3,
               S_ACCESS = 4,
               S_FINISH = 5;

    localparam [5:0] IDLE   = 6'b000001,
                     HELD   = 6'b000010,
                     FETCH  = 6'b000100,
                     LOAD   = 6'b001000,
                     ACCESS = 6'b010000,
                     FINISH = 6'b100000;

    localparam [4:0] HOLD = HOLD_CYCLES;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------
    (* async_reg = "true" *) reg [2:0] sync_first;
    (* async_reg = "true" *) reg [2:0] sync_second;

    initial begin
        sync_first  = 3'b000;
        sync_second = 3'b000;
    end

    always @(posedge clk) begin
        sync_first  <= {bridge_reset_seen, bridge_ack_taken, bridge_request};
        sync_second <= sync_first;
    end

    wire request_seen = sync_second[0];
    wire taken_seen   = sync_second[1];
    wire reset_seen   = sync_second[2];

    // ------------------------------------------------------------------------
    // Reset mark
    // ------------------------------------------------------------------------
    reg       mark;
    reg [4:0] hold;

    initial begin
        mark = 1'b1;
        hold = 5'd0;
    end

    always @(posedge clk)
        if (rst) begin
            mark <= 1'b1;
            hold <= 5'd0;
        end else if (hold != HOLD)
            hold <= hold + 5'd1;
        else if (reset_seen)
            mark <= 1'b0;

    assign bridge_core_reset = rst | mark;

    wire closed = rst | mark;

    // ------------------------------------------------------------------------
    // Crossing memories
    // ------------------------------------------------------------------------
    reg  [5:0]  index;
    wire [31:0] request_word;
    reg         answer_write;
    reg  [5:0]  answer_index;
    reg  [31:0] answer_word;

    reg_ram request_ram (
        .write_clk     (eth_clk),
        .write_enable  (bridge_store_write),
        .write_address (bridge_store_index),
        .write_data    (bridge_store_word),
        .read_clk      (clk),
        .read_address  (index),
        .read_data     (request_word)
    );

    reg_ram answer_ram (
        .write_clk     (clk),
        .write_enable  (answer_write),
        .write_address (answer_index),
        .write_data    (answer_word),
        .read_clk      (eth_clk),
        .read_address  (bridge_fetch_index),
        .read_data     (bridge_fetch_word)
    );

    // ------------------------------------------------------------------------
    // Transfer execution
    // ------------------------------------------------------------------------
    reg  [5:0]  state;
    reg  [3:0]  tag;
    reg         flush;
    reg  [31:0] address;
    reg  [6:0]  count;
    reg  [6:0]  read_count;
    reg  [7:0]  status;
    reg  [6:0]  answer_count;
    reg         last;

    initial begin
        state             = IDLE;
        tag               = 4'd0;
        flush             = 1'b0;
        address           = 32'd0;
        count             = 7'd0;
        read_count        = 7'd0;
        status            = STATUS_OK;
        answer_count      = 7'd0;
        last              = 1'b0;
        index             = 6'd0;
        answer_write      = 1'b0;
        answer_index      = 6'd0;
        answer_word       = 32'd0;
        bridge_take       = 1'b0;
        bridge_ack        = 1'b0;
        bridge_ack_tag    = 4'd0;
        bridge_ack_flush  = 1'b0;
        bridge_ack_status = STATUS_OK;
        bridge_ack_count  = 7'd0;
        core_reg_valid    = 1'b0;
        core_reg_write    = 1'b0;
        core_reg_addr     = 32'd0;
        core_reg_wdata    = 32'd0;
    end

    wire busy        = ~state[S_IDLE];
    wire capture     = ~closed & request_seen & ~bridge_take & ~busy;
    wire answer_free = ~bridge_ack & ~taken_seen;

    // Take stays high while the transfer is in use, so the Ethernet half
    // writes no new words into the request RAM before it is done.
    always @(posedge clk)
        if (capture)
            bridge_take <= 1'b1;
        else if (~request_seen & ~busy)
            bridge_take <= 1'b0;

    always @(posedge clk)
        if (taken_seen)
            bridge_ack <= 1'b0;
        else if (state[S_FINISH] & ~closed) begin
            bridge_ack        <= 1'b1;
            bridge_ack_tag    <= tag;
            bridge_ack_flush  <= flush;
            bridge_ack_status <= flush ? STATUS_OK : status;
            bridge_ack_count  <= flush ? 7'd0 : answer_count;
        end

    // The word count of a read and the last-word flag are settled before
    // the access, because index and count hold from FETCH to ACCESS. Status
    // and answer count are written at every answer of the core port, the
    // last one standing, so the capture leaves them alone. A flush, which
    // runs no word, answers OK with no words.
    always @(posedge clk) begin
        answer_write <= 1'b0;

        if (closed) begin
            state          <= IDLE;
            core_reg_valid <= 1'b0;
        end else (* parallel_case *) case (1'b1)
            state[S_IDLE]:
                if (capture) begin
                    tag            <= bridge_request_tag;
                    flush          <= bridge_request_flush;
                    core_reg_write <= bridge_request_write;
                    address        <= bridge_request_address;
                    count          <= bridge_request_count;
                    read_count     <= bridge_request_write ? 7'd0 : bridge_request_count;
                    index          <= 6'd0;
                    state          <= HELD;
                end

            // A transfer may be taken while the previous answer is still
            // crossing, but it runs only after that answer has been taken,
            // so answers leave in the order of their transfers.
            state[S_HELD]:
                if (answer_free)
                    state <= flush ? FINISH : FETCH;

            // The request RAM output is registered before the access, so
            // the block RAM's slow output drives no logic
            state[S_FETCH]: begin
                core_reg_addr <= address + {26'd0, index};
                last          <= ({1'b0, index} + 7'd1 == count);
                state         <= LOAD;
            end

            state[S_LOAD]: begin
                core_reg_valid <= 1'b1;
                core_reg_wdata <= request_word;
                state          <= ACCESS;
            end

            state[S_ACCESS]:
                if (core_reg_done) begin
                    core_reg_valid <= 1'b0;
                    if (core_reg_status == PORT_OK) begin
                        answer_write <= ~core_reg_write;
                        answer_index <= index;
                        answer_word  <= core_reg_rdata;
                        status       <= STATUS_OK;
                        answer_count <= read_count;
                        if (last)
                            state <= FINISH;
                        else begin
                            index <= index + 6'd1;
                            state <= FETCH;
                        end
                    end else if (core_reg_status == PORT_BAD_ADDRESS) begin
                        status       <= STATUS_BAD_ADDRESS;
                        answer_count <= 7'd0;
                        state        <= FINISH;
                    end else begin
                        answer_write <= 1'b1;
                        answer_index <= 6'd0;
                        answer_word  <= {8'd0, core_reg_reason, 10'd0, index};
                        status       <= STATUS_REFUSED;
                        answer_count <= 7'd1;
                        state        <= FINISH;
                    end
                end

            state[S_FINISH]:
                state <= IDLE;

            default: state <= IDLE;
        endcase
    end

endmodule
