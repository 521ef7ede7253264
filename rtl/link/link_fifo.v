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

    // Read side, one entry per cycle whenever one is present. The entry is
    // registered at the edge that makes it readable, from the pointer's next
    // value, so the reader sees it in the same cycle as before and the RAM
    // read stays inside the FIFO. That edge comes one reading period after
    // the first synchronizer stage took the write pointer, so the write has
    // one period to settle (FIFO data 1 in the crossing table).
    wire [4:0] rd_bin_next = rd_bin + 5'd1;
    wire [4:0] rd_bin_step = ~rd_open ? 5'd0 : rd_valid ? rd_bin_next : rd_bin;
    reg  [WIDTH-1:0] read_word;

    initial read_word = {WIDTH{1'b0}};

    assign rd_valid = rd_open & (rd_gray != wr_gray_at_rd);
    assign rd_data  = read_word;

    always @(posedge rd_clk) begin
        rd_bin    <= rd_bin_step;
        rd_gray   <= rd_bin_step ^ (rd_bin_step >> 1);
        read_word <= entries[rd_bin_step[3:0]];
    end

endmodule
