// ============================================================================
// flash_top.v  SPI flash controller, page buffer and reload
// ============================================================================

// The only source of the reload pulse is reload_request from the RELOAD
// register, so the golden image cannot reload by itself. The FORMAL block at
// the end proves this for every input sequence.

module flash_top #(
    parameter HALF_PERIOD   = 2,
    parameter CS_GAP        = 8,
    parameter RELOAD_CYCLES = 125000,
    parameter POLL_LIMIT    = 250000000
) (
    input  wire        clk_eth,
    input  wire        rst_eth,

    input  wire        fl_reg_valid,
    input  wire        fl_reg_write,
    input  wire [31:0] fl_reg_addr,
    input  wire [31:0] fl_reg_wdata,
    output reg         fl_reg_done,
    output reg  [1:0]  fl_reg_status,
    output reg  [7:0]  fl_reg_reason,
    output reg  [31:0] fl_reg_rdata,
    output wire        fl_reg_in_reset,

    input  wire        reload_request,
    output wire        reload_ready,

    output wire        reload_n,
    output wire        flash_cs_n,
    inout  wire [3:0]  flash_dq
);

    localparam [1:0]  STATUS_OK          = 2'd0;
    localparam [1:0]  STATUS_BAD_ADDRESS = 2'd1;
    localparam [1:0]  STATUS_REFUSED     = 2'd2;

    localparam [7:0]  REASON_RANGE       = 8'd3;
    localparam [7:0]  REASON_BUSY        = 8'd6;
    localparam [7:0]  REASON_ACCESS      = 8'd7;
    localparam [7:0]  REASON_PROTECTED   = 8'd8;

    localparam [2:0]  COMMAND_NONE       = 3'd0;
    localparam [2:0]  COMMAND_ID         = 3'd1;
    localparam [2:0]  COMMAND_READ       = 3'd2;
    localparam [2:0]  COMMAND_PROGRAM    = 3'd3;
    localparam [2:0]  COMMAND_ERASE      = 3'd4;
    localparam [2:0]  COMMAND_STATUS     = 3'd5;

    localparam [1:0]  TRANSFER_ENABLE    = 2'd0;
    localparam [1:0]  TRANSFER_MAIN      = 2'd1;
    localparam [1:0]  TRANSFER_POLL      = 2'd2;

    localparam [1:0]  STATE_IDLE         = 2'd0;
    localparam [1:0]  STATE_SHIFT        = 2'd1;
    localparam [1:0]  STATE_HOLD         = 2'd2;
    localparam [1:0]  STATE_GAP          = 2'd3;

    localparam [31:0] UNLOCK_KEY         = 32'h474F_4C44;

    localparam TIMER_WIDTH  = $clog2(2 * HALF_PERIOD + CS_GAP + 1);
    localparam POLL_WIDTH   = $clog2(POLL_LIMIT + 1);
    localparam RELOAD_WIDTH = $clog2(RELOAD_CYCLES + 1);

    // ------------------------------------------------------------------------
    // Register decode
    // ------------------------------------------------------------------------
    reg  [1:0]  read_pending = 2'd0;
    wire        access_start = fl_reg_valid && !fl_reg_done && read_pending == 2'd0;

    wire        in_space     = fl_reg_addr[31:10] == 22'd0 && fl_reg_addr[9];
    wire        at_status    = in_space && fl_reg_addr[8:0] == 9'h000;
    wire        at_address   = in_space && fl_reg_addr[8:0] == 9'h001;
    wire        at_command   = in_space && fl_reg_addr[8:0] == 9'h002;
    wire        at_id        = in_space && fl_reg_addr[8:0] == 9'h003;
    wire        at_unlock    = in_space && fl_reg_addr[8:0] == 9'h004;
    wire        at_buffer    = in_space && fl_reg_addr[8:6] == 3'b100;
    wire        mapped       = at_status | at_address | at_command | at_id | at_unlock | at_buffer;

    reg  [23:0] flash_address  = 24'd0;
    reg         unlocked       = 1'b0;
    reg  [7:0]  flash_register = 8'd0;
    reg  [23:0] flash_id       = 24'd0;
    reg         poll_timeout   = 1'b0;
    reg         reload_active  = 1'b0;

    reg  [1:0]  state     = STATE_GAP;
    reg  [2:0]  operation = COMMAND_NONE;
    reg  [1:0]  transfer  = TRANSFER_POLL;
    wire        busy      = state != STATE_IDLE;

    // An accepted command starts the transfer one cycle later, so the
    // register decode does not reach the transfer registers in one cycle.
    // The pending cycle counts as busy.
    reg         command_go      = 1'b0;
    reg  [2:0]  go_code         = COMMAND_NONE;
    reg  [23:0] go_address      = 24'd0;
    wire        active          = busy || command_go;

    // Protection covers every byte a command can touch: the whole page for a
    // program, which wraps inside its page, and the whole 4 KiB sector for an
    // erase, so an erase anywhere in 0xFFF000..0xFFFFFF is refused too.
    wire [2:0]  command_code      = fl_reg_wdata[2:0];
    wire        command_valid     = fl_reg_wdata[7:3] == 5'd0 &&
                                    command_code >= COMMAND_ID && command_code <= COMMAND_STATUS;
    wire        golden_target     = flash_address[23:22] == 2'b01;
    wire        protected_page    = golden_target || flash_address[23:8] == 16'hFFFF;
    wire        protected_sector  = golden_target || flash_address[23:12] == 12'hFFF;
    wire        refused_protected = !unlocked &&
                                    ((command_code == COMMAND_PROGRAM && protected_page) ||
                                     (command_code == COMMAND_ERASE   && protected_sector));

    assign      reload_ready      = !rst_eth && !active && !reload_active;
    wire        reload_take       = reload_request && reload_ready;

    wire        command_write     = access_start && at_command && fl_reg_write;
    wire        command_blocked   = active || reload_active || reload_take;
    wire        command_start     = command_write && !command_blocked && command_valid &&
                                    !refused_protected;

    wire        buffer_in_use     = (command_go && (go_code == COMMAND_READ || go_code == COMMAND_PROGRAM)) ||
                                    (busy && (operation == COMMAND_READ || operation == COMMAND_PROGRAM));
    wire        buffer_request    = access_start && at_buffer;
    wire        register_buffer_write = buffer_request && fl_reg_write && !buffer_in_use;

    wire [31:0] status_word       = {16'd0, flash_register, 4'd0, reload_active, poll_timeout,
                                     unlocked, active};

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------
    reg  [31:0] buffer_word;

    always @(posedge clk_eth) begin
        fl_reg_done <= 1'b0;

        if (rst_eth) begin
            read_pending  <= 2'd0;
            flash_address <= 24'd0;
            unlocked      <= 1'b0;
            fl_reg_status <= STATUS_OK;
            fl_reg_reason <= 8'd0;
            fl_reg_rdata  <= 32'd0;
        end else if (read_pending != 2'd0) begin
            read_pending  <= read_pending + 2'd1;
            fl_reg_done   <= read_pending == 2'd2;
            fl_reg_rdata  <= buffer_word;
        end else if (access_start) begin
            fl_reg_done   <= 1'b1;
            fl_reg_status <= STATUS_OK;
            fl_reg_reason <= 8'd0;
            fl_reg_rdata  <= 32'd0;

            if (!mapped) begin
                fl_reg_status <= STATUS_BAD_ADDRESS;
            end else if (at_buffer) begin
                if (buffer_in_use) begin
                    fl_reg_status <= STATUS_REFUSED;
                    fl_reg_reason <= REASON_BUSY;
                end else if (!fl_reg_write) begin
                    fl_reg_done  <= 1'b0;
                    read_pending <= 2'd1;
                end
            end else if (fl_reg_write) begin
                if (at_address) begin
                    flash_address <= fl_reg_wdata[23:0];
                end else if (at_unlock) begin
                    unlocked <= fl_reg_wdata == UNLOCK_KEY;
                end else if (at_command) begin
                    if (command_blocked) begin
                        fl_reg_status <= STATUS_REFUSED;
                        fl_reg_reason <= REASON_BUSY;
                    end else if (!command_valid) begin
                        fl_reg_status <= STATUS_REFUSED;
                        fl_reg_reason <= REASON_RANGE;
                    end else if (refused_protected) begin
                        fl_reg_status <= STATUS_REFUSED;
                        fl_reg_reason <= REASON_PROTECTED;
                    end
                end else begin
                    fl_reg_status <= STATUS_REFUSED;
                    fl_reg_reason <= REASON_ACCESS;
                end
            end else begin
                if (at_status)
                    fl_reg_rdata <= status_word;
                else if (at_address)
                    fl_reg_rdata <= {8'd0, flash_address};
                else if (at_id)
                    fl_reg_rdata <= {8'd0, flash_id};
                else begin
                    fl_reg_status <= STATUS_REFUSED;
                    fl_reg_reason <= REASON_ACCESS;
                end
            end
        end
    end

    assign fl_reg_in_reset = rst_eth;

    // Code and address follow the register while no command is active, so
    // they hold the accepted command's from command_go on and only
    // command_go waits for the decode.
    always @(posedge clk_eth) begin
        command_go <= !rst_eth && command_start;
        if (!active) begin
            go_code    <= command_code;
            go_address <= flash_address;
        end
    end

    // ------------------------------------------------------------------------
    // Transfer setup
    // ------------------------------------------------------------------------
    reg  [23:0] command_address = 24'd0;

    // Header word, sent MSB first, and the transfer length in bits
    function [43:0] transfer_setup;
        input [1:0]  kind;
        input [2:0]  command;
        input [23:0] address;
        begin
            transfer_setup = {12'd16, 8'h05, 24'd0};
            if (kind == TRANSFER_ENABLE)
                transfer_setup = {12'd8, 8'h06, 24'd0};
            else if (kind == TRANSFER_MAIN)
                case (command)
                    COMMAND_ID:      transfer_setup = {12'd32,   8'h9F, 24'd0};
                    COMMAND_READ:    transfer_setup = {12'd2080, 8'h03, address};
                    COMMAND_PROGRAM: transfer_setup = {12'd2080, 8'h02, address};
                    COMMAND_ERASE:   transfer_setup = {12'd32,   8'h20, address};
                    default:         ;
                endcase
        end
    endfunction

    wire [11:0] transfer_bits;
    wire [31:0] transfer_header;

    assign {transfer_bits, transfer_header} = transfer_setup(transfer, operation, command_address);

    // ------------------------------------------------------------------------
    // Serial engine
    // ------------------------------------------------------------------------
    // A reset lowers the serial clock before it raises chip select, so the
    // flash always sees a mode 0 deselect. Data from the flash is sampled in the last cycle of the clock high
    // phase, just before the falling edge that moves it, which leaves almost
    // a whole serial clock period for the flash's clock-to-output delay.
    reg  [TIMER_WIDTH-1:0] timer = {TIMER_WIDTH{1'b0}};
    reg  [11:0] bit_index     = 12'd0;
    reg  [31:0] shift_out     = 32'd0;
    reg  [30:0] shift_in      = 31'd0;
    reg         chip_select_n = 1'b1;
    reg         serial_clock  = 1'b0;
    reg  [POLL_WIDTH-1:0] poll_cycles = {POLL_WIDTH{1'b0}};

    // The proof takes the flash's data pin as a free input
`ifdef FORMAL
    (* anyseq *) wire formal_serial_in;
    wire        serial_in     = formal_serial_in;
`else
    wire        serial_in     = flash_dq[1];
`endif
    wire        bit_end       = timer == 2 * HALF_PERIOD - 1;
    wire        last_bit      = bit_index == transfer_bits - 12'd1;
    wire        word_end      = bit_index[4:0] == 5'd31;
    wire [5:0]  word_index    = bit_index[10:5];
    wire        header_word   = bit_index[11:5] == 7'd0;
    wire [31:0] received_word = {shift_in, serial_in};
    wire        data_transfer = state == STATE_SHIFT && transfer == TRANSFER_MAIN;
    wire        poll_expired  = poll_cycles >= POLL_LIMIT;

    always @(posedge clk_eth) begin
        if (rst_eth) begin
            state         <= STATE_GAP;
            operation     <= COMMAND_NONE;
            transfer      <= TRANSFER_POLL;
            timer         <= {TIMER_WIDTH{1'b0}};
            chip_select_n <= chip_select_n || !serial_clock;
            serial_clock  <= 1'b0;
            poll_cycles   <= {POLL_WIDTH{1'b0}};
            poll_timeout  <= 1'b0;
            flash_register <= 8'd0;
            flash_id      <= 24'd0;
        end else begin
            if (transfer == TRANSFER_POLL && busy && !poll_expired)
                poll_cycles <= poll_cycles + 1'b1;

            case (state)
                STATE_IDLE:
                    if (command_go) begin
                        operation       <= go_code;
                        command_address <= go_address;
                        transfer        <= (go_code == COMMAND_PROGRAM ||
                                            go_code == COMMAND_ERASE) ?
                                           TRANSFER_ENABLE : TRANSFER_MAIN;
                        poll_cycles     <= {POLL_WIDTH{1'b0}};
                        poll_timeout    <= 1'b0;
                        timer           <= {TIMER_WIDTH{1'b0}};
                        state           <= STATE_GAP;
                    end

                STATE_GAP: begin
                    timer         <= timer + 1'b1;
                    chip_select_n <= 1'b1;
                    if (timer == CS_GAP - 1) begin
                        timer         <= {TIMER_WIDTH{1'b0}};
                        bit_index     <= 12'd0;
                        shift_out     <= transfer_header;
                        chip_select_n <= 1'b0;
                        state         <= STATE_SHIFT;
                    end
                end

                STATE_SHIFT: begin
                    timer <= timer + 1'b1;
                    if (timer == HALF_PERIOD - 1)
                        serial_clock <= 1'b1;
                    if (bit_end) begin
                        timer        <= {TIMER_WIDTH{1'b0}};
                        serial_clock <= 1'b0;
                        shift_in     <= received_word[30:0];
                        bit_index    <= bit_index + 12'd1;
                        if (word_end)
                            shift_out <= (transfer == TRANSFER_MAIN && operation == COMMAND_PROGRAM) ?
                                         buffer_word : 32'd0;
                        else
                            shift_out <= {shift_out[30:0], 1'b0};
                        if (last_bit) begin
                            state <= STATE_HOLD;
                            if (transfer == TRANSFER_POLL ||
                                (transfer == TRANSFER_MAIN && operation == COMMAND_STATUS))
                                flash_register <= received_word[7:0];
                            if (transfer == TRANSFER_MAIN && operation == COMMAND_ID)
                                flash_id <= received_word[23:0];
                        end
                    end
                end

                // Chip select rises half a clock period after the last edge
                STATE_HOLD: begin
                    timer <= timer + 1'b1;
                    if (timer == HALF_PERIOD - 1) begin
                        timer         <= {TIMER_WIDTH{1'b0}};
                        chip_select_n <= 1'b1;
                        state         <= STATE_GAP;
                        case (transfer)
                            TRANSFER_ENABLE:
                                transfer <= TRANSFER_MAIN;
                            TRANSFER_MAIN:
                                if (operation == COMMAND_PROGRAM || operation == COMMAND_ERASE)
                                    transfer <= TRANSFER_POLL;
                                else
                                    state <= STATE_IDLE;
                            default:
                                if (!flash_register[0])
                                    state <= STATE_IDLE;
                                else if (poll_expired) begin
                                    poll_timeout <= 1'b1;
                                    state        <= STATE_IDLE;
                                end
                        endcase
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Page buffer
    // ------------------------------------------------------------------------
    // The serial side owns the buffer while a read or program command runs,
    // and the register side is refused meanwhile, so one port serves both and
    // no read meets a write in the same cycle.
    (* no_rw_check *)
    reg  [31:0] page_buffer [0:63];

    wire        serial_buffer_write = data_transfer && bit_end && word_end &&
                                      !header_word && operation == COMMAND_READ;
    wire [5:0]  serial_buffer_index = (operation == COMMAND_READ) ? word_index - 6'd1 : word_index;
    wire [5:0]  buffer_index = buffer_in_use ? serial_buffer_index : fl_reg_addr[5:0];
    wire        buffer_write = buffer_in_use ? serial_buffer_write : register_buffer_write;
    wire [31:0] buffer_write_data = buffer_in_use ? received_word : fl_reg_wdata;

    // The read word is registered twice, in the block and after it, and a
    // program fetches each word a whole serial word ahead of its use.
    reg  [31:0] buffer_read_data;

    always @(posedge clk_eth) begin
        if (buffer_write)
            page_buffer[buffer_index] <= buffer_write_data;
        buffer_read_data <= page_buffer[buffer_index];
        buffer_word      <= buffer_read_data;
    end

    // ------------------------------------------------------------------------
    // Reload pulse
    // ------------------------------------------------------------------------
    reg  [RELOAD_WIDTH-1:0] reload_count = {RELOAD_WIDTH{1'b0}};

    always @(posedge clk_eth)
        if (rst_eth) begin
            reload_active <= 1'b0;
            reload_count  <= {RELOAD_WIDTH{1'b0}};
        end else if (reload_take) begin
            reload_active <= 1'b1;
            reload_count  <= {RELOAD_WIDTH{1'b0}};
        end else if (reload_active) begin
            reload_count <= reload_count + 1'b1;
            if (reload_count == RELOAD_CYCLES - 1)
                reload_active <= 1'b0;
        end

    wire reload_pull = reload_active;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------
    USRMCLK flash_clock (.USRMCLKI(serial_clock), .USRMCLKTS(1'b0));

    assign flash_cs_n  = chip_select_n;
    assign flash_dq[0] = shift_out[31];
    assign flash_dq[1] = 1'bz;
    assign flash_dq[2] = 1'b1;
    assign flash_dq[3] = 1'b1;
    assign reload_n    = reload_pull ? 1'b0 : 1'bz;

    // ------------------------------------------------------------------------
    // Reload proof
    // ------------------------------------------------------------------------
`ifdef FORMAL
    reg                     formal_started = 1'b0;
    reg  [RELOAD_WIDTH:0]   formal_pull_run = 0;

    always @(posedge clk_eth) begin
        formal_started  <= 1'b1;
        formal_pull_run <= reload_pull ? formal_pull_run + 1'b1 : 0;
    end

    always @(posedge clk_eth)
        if (formal_started) begin
            if (reload_pull && !$past(reload_pull))
                assert ($past(reload_request) && $past(reload_ready));
        end

    always @* begin
        assert (formal_pull_run <= RELOAD_CYCLES);
        if (reload_pull)
            assert (formal_pull_run == reload_count && reload_count < RELOAD_CYCLES);
    end
`endif

endmodule
