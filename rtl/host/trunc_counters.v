// ============================================================================
// trunc_counters.v  Saturating event counters kept in block RAM
// ============================================================================

// Each counter has an 8-bit accumulator in fabric. A flusher visits one
// counter per cycle, 64 cycles a round, and adds its accumulator into the
// 32-bit total in block RAM. A counter gains at most 3 per crossing, so an
// accumulator holds at most 66 between two visits, and 132 after the 64
// cycles of a clear. A read stops the flusher for nine cycles, lets the
// pipeline drain and returns total plus accumulator. The accumulator, its
// registered increment and the increment arriving are picked within each
// group of eight counters a cycle ahead and among the groups at the hold,
// because the 64 accumulators spread over a large part of the core. The
// flusher is stopped by then, so the accumulator a cycle ahead plus its
// registered increment is the accumulator at the hold.

// The increments are registered on entry, because they arrive from all over
// the trigger core. A read adds the registered increment of its counter to
// the accumulator, so it returns the same sum as a count without the
// register. A flush may take the accumulator without that increment, which
// moves a count between accumulator and total but never changes their sum.

module trunc_counters (
    input  wire         clk,
    input  wire         rst,
    input  wire         clear,
    input  wire [127:0] increment,
    input  wire         read_start,
    input  wire [5:0]   read_index,
    output reg          read_done,
    output reg  [31:0]  read_value,
    output wire         ready
);

    function automatic [31:0] saturate_add;
        input [31:0] total;
        input [7:0]  amount;
        reg   [32:0] sum;
        begin
            sum          = {1'b0, total} + {25'd0, amount};
            saturate_add = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
        end
    endfunction

    // ========================================================================
    // Accumulators
    // ========================================================================
    wire         restart = rst | clear;
    reg  [127:0] pending;
    reg  [7:0]   accumulator [0:63];
    reg  [63:0]  flush_select;
    reg          flushing;
    reg  [5:0]   flush_index;
    reg  [63:0]  flush_ring;
    reg          clearing;

    initial pending = 128'd0;

    always @(posedge clk)
        pending <= restart ? 128'd0 : increment;

    genvar counter;
    generate
        for (counter = 0; counter < 64; counter = counter + 1) begin : accumulators
            initial accumulator[counter] = 8'd0;
            always @(posedge clk)
                if (restart)
                    accumulator[counter] <= 8'd0;
                else if (flush_select[counter])
                    accumulator[counter] <= {6'd0, pending[2*counter +: 2]};
                else
                    accumulator[counter] <= accumulator[counter] + {6'd0, pending[2*counter +: 2]};
        end
    endgenerate

    // ========================================================================
    // Totals
    // ========================================================================
    reg         write_enable;
    reg  [5:0]  write_address;
    reg  [31:0] write_data;
    reg  [5:0]  ram_address;
    wire [31:0] ram_word;

    reg_ram totals (
        .write_clk     (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_clk      (clk),
        .read_address  (ram_address),
        .read_data     (ram_word)
    );

    // Flush pipeline: take, RAM read, register, add and write
    reg  [2:0]  stage_valid;
    reg  [5:0]  stage_index [0:2];
    reg  [7:0]  stage_amount [0:2];
    reg  [31:0] total;

    // Read sequence
    localparam [2:0] READ_IDLE  = 3'd0,
                     READ_DRAIN = 3'd1,
                     READ_RAM   = 3'd2,
                     READ_HOLD  = 3'd3,
                     READ_SUM   = 3'd4;

    reg [2:0] read_state;
    integer   group;
    reg [5:0] read_at;
    reg [2:0] drain;
    reg [7:0] read_amount;
    reg [1:0] read_pending;
    reg [7:0] group_amount    [0:7];
    reg [1:0] group_pending   [0:7];
    reg [1:0] group_increment [0:7];

    initial begin
        flushing      = 1'b0;
        flush_index   = 6'd0;
        flush_ring    = 64'd1;
        flush_select  = 64'd0;
        clearing      = 1'b1;
        write_enable  = 1'b0;
        write_address = 6'd0;
        write_data    = 32'd0;
        ram_address   = 6'd0;
        stage_valid   = 3'd0;
        total         = 32'd0;
        read_state    = READ_IDLE;
        read_at       = 6'd0;
        drain         = 3'd0;
        read_amount   = 8'd0;
        read_pending  = 2'd0;
        for (group = 0; group < 8; group = group + 1) begin
            group_amount[group]    = 8'd0;
            group_pending[group]   = 2'd0;
            group_increment[group] = 2'd0;
        end
        read_done     = 1'b0;
        read_value    = 32'd0;
    end

    assign ready = ~clearing;

    // ------------------------------------------------------------------------
    // Flusher, one cycle ahead
    // ------------------------------------------------------------------------

    // flushing is ~clearing while the read sequence is idle, and
    // flush_select is flushing decoded by flush_ring, the one-hot copy of
    // flush_index. Both are registered from the next values of the read
    // sequence and the clear, so no accumulator waits for a decode.
    wire clearing_next = restart | (clearing & (write_address != 6'd62));
    reg  idle_next;

    always @(*)
        if (restart)
            idle_next = 1'b1;
        else if (clearing)
            idle_next = (read_state == READ_IDLE);
        else
            case (read_state)
                READ_IDLE:  idle_next = ~read_start;
                READ_DRAIN: idle_next = 1'b0;
                READ_RAM:   idle_next = 1'b0;
                READ_HOLD:  idle_next = 1'b0;
                default:    idle_next = 1'b1;
            endcase

    wire [63:0] ring_next = restart  ? 64'd1 :
                            flushing ? {flush_ring[62:0], flush_ring[63]} : flush_ring;

    always @(posedge clk) begin
        flushing     <= ~clearing_next & idle_next;
        flush_ring   <= ring_next;
        flush_select <= (~clearing_next & idle_next) ? ring_next : 64'd0;
    end

    // ------------------------------------------------------------------------
    // Totals and reads
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        write_enable <= 1'b0;
        read_done    <= 1'b0;

        // A clear restarts every total at zero and drops the pipeline
        if (restart) begin
            clearing      <= 1'b1;
            flush_index   <= 6'd0;
            stage_valid   <= 3'd0;
            write_address <= 6'd63;
            read_state    <= READ_IDLE;
        end else if (clearing) begin
            write_enable  <= 1'b1;
            write_address <= write_address + 6'd1;
            write_data    <= 32'd0;
            if (write_address == 6'd62)
                clearing <= 1'b0;
        end else begin
            stage_valid     <= {stage_valid[1:0], flushing};
            stage_index[0]  <= flush_index;
            stage_amount[0] <= accumulator[flush_index];
            stage_index[1]  <= stage_index[0];
            stage_amount[1] <= stage_amount[0];
            stage_index[2]  <= stage_index[1];
            stage_amount[2] <= stage_amount[1];
            total           <= ram_word;
            if (flushing) begin
                ram_address <= flush_index;
                flush_index <= flush_index + 6'd1;
            end
            if (stage_valid[2]) begin
                write_enable  <= 1'b1;
                write_address <= stage_index[2];
                write_data    <= saturate_add(total, stage_amount[2]);
            end

            case (read_state)
                READ_IDLE:
                    if (read_start) begin
                        read_at    <= read_index;
                        drain      <= 3'd5;
                        read_state <= READ_DRAIN;
                    end
                READ_DRAIN:
                    if (drain != 3'd0)
                        drain <= drain - 3'd1;
                    else begin
                        ram_address <= read_at;
                        read_state  <= READ_RAM;
                    end
                READ_RAM: begin
                    for (group = 0; group < 8; group = group + 1) begin
                        group_amount[group]    <= accumulator[{group[2:0], read_at[2:0]}];
                        group_pending[group]   <= pending[2*{group[2:0], read_at[2:0]} +: 2];
                        group_increment[group] <= increment[2*{group[2:0], read_at[2:0]} +: 2];
                    end
                    read_state <= READ_HOLD;
                end
                READ_HOLD: begin
                    read_amount  <= group_amount[read_at[5:3]] + {6'd0, group_pending[read_at[5:3]]};
                    read_pending <= group_increment[read_at[5:3]];
                    read_state   <= READ_SUM;
                end
                READ_SUM: begin
                    read_done  <= 1'b1;
                    read_value <= saturate_add(total, read_amount + {6'd0, read_pending});
                    read_state <= READ_IDLE;
                end
                default: read_state <= READ_IDLE;
            endcase
        end
    end

endmodule
