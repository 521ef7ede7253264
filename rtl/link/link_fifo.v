// ============================================================================
// link_fifo.v  Dual-clock word FIFO with Gray pointers
// ============================================================================

// Each entry holds one whole word, so stopping the writer between entries
// stops it at a word boundary. While a side is closed its pointer is held at
// zero; both sides are closed together by link_flush.

module link_fifo #(
    parameter WIDTH = 16
) (
    input  wire             wr_clk,
    input  wire             wr_open,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output reg              overflow,
    input  wire             rd_clk,
    input  wire             rd_open,
    output wire             rd_valid,
    output wire [WIDTH-1:0] rd_data
);

    reg  [WIDTH-1:0] entries [0:15];
    reg  [4:0] wr_bin;
    reg  [4:0] wr_gray;
    reg  [4:0] rd_bin;
    reg  [4:0] rd_gray;
    wire [4:0] rd_gray_at_wr;
    wire [4:0] wr_gray_at_rd;

    initial begin
        overflow = 1'b0;
        wr_bin  = 5'd0;
        wr_gray = 5'd0;
        rd_bin  = 5'd0;
        rd_gray = 5'd0;
    end

    link_sync #(.WIDTH(5)) read_pointer  (.clk(wr_clk), .din(rd_gray), .dout(rd_gray_at_wr));
    link_sync #(.WIDTH(5)) write_pointer (.clk(rd_clk), .din(wr_gray), .dout(wr_gray_at_rd));

    // Write side
    wire [4:0] wr_bin_next = wr_bin + 5'd1;
    wire       full = (wr_gray == {~rd_gray_at_wr[4:3], rd_gray_at_wr[2:0]});

    always @(posedge wr_clk)
        if (wr_open & wr_en & ~full)
            entries[wr_bin[3:0]] <= wr_data;

    always @(posedge wr_clk) begin
        if (~wr_open) begin
            wr_bin   <= 5'd0;
            wr_gray  <= 5'd0;
            overflow <= 1'b0;
        end else if (wr_en) begin
            if (full)
                overflow <= 1'b1;
            else begin
                wr_bin  <= wr_bin_next;
                wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
            end
        end
    end

    // Read side, one entry per cycle whenever one is present. Both the entry
    // at the pointer and the one after it are registered in every cycle, from
    // registers only, and the reader takes the one that the pointer moved to.
    // It sees the word in the same cycle as an unregistered read, and the
    // write has one reading period to settle (FIFO data 1 in the crossing
    // table), from the first synchronizer stage's edge to the second's. A
    // closed side reads entry 0, where its pointer starts again.
    wire [4:0] rd_bin_next  = rd_bin + 5'd1;
    wire [3:0] stay_address = rd_open ? rd_bin[3:0] : 4'd0;
    reg  [WIDTH-1:0] word_stay;
    reg  [WIDTH-1:0] word_step;
    reg              stepped;

    initial begin
        word_stay = {WIDTH{1'b0}};
        word_step = {WIDTH{1'b0}};
        stepped   = 1'b0;
    end

    assign rd_valid = rd_open & (rd_gray != wr_gray_at_rd);
    assign rd_data  = stepped ? word_step : word_stay;

    always @(posedge rd_clk) begin
        word_stay <= entries[stay_address];
        word_step <= entries[rd_bin_next[3:0]];
        stepped   <= rd_valid;
        if (~rd_open) begin
            rd_bin  <= 5'd0;
            rd_gray <= 5'd0;
        end else if (rd_valid) begin
            rd_bin  <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

endmodule
