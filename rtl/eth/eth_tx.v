// ============================================================================
// eth_tx.v  Frame transmitter for ARP, ICMP and UDP datagrams
// ============================================================================

module eth_tx #(
    parameter [15:0] REGISTER_PORT = 16'h4C31,
    parameter [15:0] READOUT_PORT  = 16'h4C32
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [47:0] cfg_mac,
    input  wire [31:0] cfg_ip,

    input  wire        rs_valid,
    output wire        rs_ready,
    input  wire [7:0]  rs_data,
    input  wire        rs_last,
    input  wire [15:0] rs_length,
    input  wire [47:0] rs_dst_mac,
    input  wire [31:0] rs_dst_ip,
    input  wire [15:0] rs_dst_port,

    input  wire        ro_valid,
    output wire        ro_ready,
    input  wire [7:0]  ro_data,
    input  wire        ro_last,
    input  wire [15:0] ro_length,
    input  wire [47:0] ro_dst_mac,
    input  wire [31:0] ro_dst_ip,
    input  wire [15:0] ro_dst_port,

    input  wire        reply_valid,
    input  wire        reply_arp,
    input  wire [47:0] reply_mac,
    input  wire [31:0] reply_ip,
    input  wire [10:0] reply_length,
    input  wire [15:0] reply_checksum,
    output reg         reply_done,
    input  wire        echo_valid,
    input  wire [7:0]  echo_data,
    output wire        echo_take,

    output reg  [7:0]  tx_data,
    output reg         tx_enable,

    output reg         event_arp,
    output reg         event_icmp,
    output reg         event_frame
);

    localparam [1:0] KIND_ARP  = 2'd0,
                     KIND_ICMP = 2'd1,
                     KIND_RS   = 2'd2,
                     KIND_RO   = 2'd3;

    localparam [2:0] IDLE      = 3'd0,
                     PREAMBLE  = 3'd1,
                     HEADER    = 3'd2,
                     BODY      = 3'd3,
                     PAD       = 3'd4,
                     FCS       = 3'd5,
                     GAP       = 3'd6,
                     DRAIN     = 3'd7;

    localparam [10:0] MAX_PAYLOAD = 11'd1472;

    // ========================================================================
    // Frame selection
    // ========================================================================
    reg  [2:0]  state          = IDLE;
    reg  [10:0] left           = 11'd0;
    reg  [1:0]  kind           = KIND_ARP;
    reg  [47:0] src_mac        = 48'd0;
    reg  [31:0] src_ip         = 32'd0;
    reg  [47:0] dst_mac        = 48'd0;
    reg  [31:0] dst_ip         = 32'd0;
    reg  [15:0] dst_port       = 16'd0;
    reg  [15:0] src_port       = 16'd0;
    reg  [10:0] payload_length = 11'd0;
    reg  [10:0] pad_length     = 11'd0;
    reg  [11:0] frame_bytes    = 12'd0;
    reg  [15:0] ip_total       = 16'd0;
    reg  [15:0] icmp_checksum  = 16'd0;
    reg  [15:0] ident          = 16'd0;
    reg         source_done    = 1'b0;
    reg         frame_error    = 1'b0;
    reg  [5:0]  header_index   = 6'd0;

    wire        is_udp   = kind[1];
    wire        pick_rs  = rs_valid;
    wire        pick_ro  = ro_valid;

    wire [10:0] choose_length = reply_valid ? (reply_arp ? 11'd0 : reply_length)
                              : pick_rs ? rs_length[10:0] : ro_length[10:0];
    wire        rs_length_bad = (rs_length == 16'd0) | (rs_length > {5'd0, MAX_PAYLOAD});
    wire        ro_length_bad = (ro_length == 16'd0) | (ro_length > {5'd0, MAX_PAYLOAD});
    wire        length_bad    = ~reply_valid & (pick_rs ? rs_length_bad : ro_length_bad);
    wire [11:0] data_length   = {1'b0, payload_length} + ((kind == KIND_ICMP) ? 12'd38 : 12'd42);

    // ========================================================================
    // Payload source
    // ========================================================================
    reg        source_valid;
    reg  [7:0] source_data;
    reg        source_last;

    always @(*) begin
        case (kind)
            KIND_RS:  {source_valid, source_data, source_last} = {rs_valid, rs_data, rs_last};
            KIND_RO:  {source_valid, source_data, source_last} = {ro_valid, ro_data, ro_last};
            default:  {source_valid, source_data, source_last} = {echo_valid, echo_data, left == 11'd0};
        endcase
    end

    wire source_open = ((state == BODY) & ~source_done) | (state == DRAIN);
    wire taken       = source_open & source_valid;

    assign rs_ready  = source_open & (kind == KIND_RS);
    assign ro_ready  = source_open & (kind == KIND_RO);
    assign echo_take = source_open & (kind == KIND_ICMP);

    // ========================================================================
    // IPv4 header checksum, summed during the preamble
    // ========================================================================
    reg [19:0] ip_sum = 20'd0;

    always @(posedge clk)
        if (state == PREAMBLE)
            case (left[2:0])
                3'd7: ip_sum <= is_udp ? 20'h0C511 : 20'h0C501;
                3'd6: ip_sum <= ip_sum + {4'd0, ip_total};
                3'd5: ip_sum <= ip_sum + {4'd0, ident};
                3'd4: ip_sum <= ip_sum + {4'd0, src_ip[31:16]};
                3'd3: ip_sum <= ip_sum + {4'd0, src_ip[15:0]};
                3'd2: ip_sum <= ip_sum + {4'd0, dst_ip[31:16]};
                3'd1: ip_sum <= ip_sum + {4'd0, dst_ip[15:0]};
                default: ip_sum <= {4'd0, ip_sum[15:0]} + {16'd0, ip_sum[19:16]};
            endcase
        else if (state == HEADER && header_index == 6'd0)
            ip_sum <= {4'd0, ip_sum[15:0]} + {19'd0, ip_sum[16]};

    // ========================================================================
    // Header bytes
    // ========================================================================
    wire [15:0] ip_checksum = ~ip_sum[15:0];
    wire [15:0] udp_length  = {5'd0, payload_length} + 16'd8;

    wire [335:0] arp_header = {dst_mac, src_mac, 16'h0806,
                               64'h0001_0800_0604_0002, src_mac, src_ip, dst_mac, dst_ip};
    wire [335:0] ip_header  = {dst_mac, src_mac, 16'h0800,
                               16'h4500, ip_total, ident, 16'h4000, 8'h40, is_udp ? 8'h11 : 8'h01,
                               ip_checksum, src_ip, dst_ip,
                               is_udp ? {src_port, dst_port, udp_length, 16'h0000}
                                      : {16'h0000, icmp_checksum, 32'h0}};
    // The header is registered before its bytes are selected. Every field
    // settles during the preamble, except the checksum's last carry in the
    // first header cycle, which is read some twenty cycles later.
    reg  [335:0] header = 336'd0;

    always @(posedge clk)
        header <= (kind == KIND_ARP) ? arp_header : ip_header;

    // The byte is selected one cycle ahead of its use, by a counter that
    // runs down from the first byte at the top of the vector
    reg  [7:0]   header_byte = 8'd0;
    reg  [5:0]   header_ahead = 6'd41;

    always @(posedge clk) begin
        if (state == HEADER)
            header_ahead <= header_ahead - 6'd1;
        else
            header_ahead <= (state == PREAMBLE && left == 11'd0) ? 6'd40 : 6'd41;
        header_byte <= header[8 * header_ahead +: 8];
    end

    // ========================================================================
    // Sequencer
    // ========================================================================
    initial begin
        reply_done  = 1'b0;
        event_arp   = 1'b0;
        event_icmp  = 1'b0;
        event_frame = 1'b0;
    end

    wire [10:0] body_left = payload_length - 11'd1;
    wire [10:0] pad_left  = pad_length - 11'd1;

    always @(posedge clk) begin
        reply_done  <= 1'b0;
        event_arp   <= 1'b0;
        event_icmp  <= 1'b0;
        event_frame <= 1'b0;

        if (rst) begin
            state       <= IDLE;
            left        <= 11'd0;
            source_done <= 1'b0;
            frame_error <= 1'b0;
            ident       <= 16'd0;
        end else case (state)
            IDLE: begin
                source_done <= 1'b0;
                frame_error <= 1'b0;
                if (reply_valid | pick_rs | pick_ro) begin
                    kind           <= reply_valid ? (reply_arp ? KIND_ARP : KIND_ICMP)
                                    : pick_rs ? KIND_RS : KIND_RO;
                    // Addresses are taken once per frame, so a register
                    // write never splits one
                    src_mac        <= cfg_mac;
                    src_ip         <= cfg_ip;
                    dst_mac        <= reply_valid ? reply_mac : pick_rs ? rs_dst_mac  : ro_dst_mac;
                    dst_ip         <= reply_valid ? reply_ip  : pick_rs ? rs_dst_ip   : ro_dst_ip;
                    dst_port       <= pick_rs ? rs_dst_port : ro_dst_port;
                    src_port       <= pick_rs ? REGISTER_PORT : READOUT_PORT;
                    payload_length <= choose_length;
                    icmp_checksum  <= reply_checksum;
                    left           <= 11'd7;
                    state          <= length_bad ? DRAIN : PREAMBLE;
                end
            end

            PREAMBLE: begin
                left         <= left - 11'd1;
                header_index <= 6'd0;
                if (left == 11'd7) begin
                    frame_bytes <= data_length;
                    ip_total    <= {5'd0, payload_length} + ((kind == KIND_ICMP) ? 16'd24 : 16'd28);
                end
                if (left == 11'd6)
                    pad_length  <= (frame_bytes < 12'd60) ? 11'd60 - frame_bytes[10:0] : 11'd0;
                if (left == 11'd0) begin
                    left  <= (kind == KIND_ICMP) ? 11'd37 : 11'd41;
                    state <= HEADER;
                end
            end

            HEADER: begin
                left         <= left - 11'd1;
                header_index <= header_index + 6'd1;
                if (left == 11'd0) begin
                    if (payload_length != 11'd0) begin
                        left  <= body_left;
                        state <= BODY;
                    end else if (pad_length != 11'd0) begin
                        left  <= pad_left;
                        state <= PAD;
                    end else begin
                        left  <= 11'd3;
                        state <= FCS;
                    end
                end
            end

            BODY: begin
                left <= left - 11'd1;
                if (~source_done) begin
                    if (~source_valid)
                        frame_error <= 1'b1;
                    else if (source_last) begin
                        source_done <= 1'b1;
                        if (left != 11'd0)
                            frame_error <= 1'b1;
                    end else if (left == 11'd0)
                        frame_error <= 1'b1;
                end
                if (left == 11'd0) begin
                    if (pad_length != 11'd0) begin
                        left  <= pad_left;
                        state <= PAD;
                    end else begin
                        left  <= 11'd3;
                        state <= FCS;
                    end
                end
            end

            PAD: begin
                left <= left - 11'd1;
                if (left == 11'd0) begin
                    left  <= 11'd3;
                    state <= FCS;
                end
            end

            FCS: begin
                left <= left - 11'd1;
                if (left == 11'd0) begin
                    left        <= 11'd11;
                    state       <= GAP;
                    event_frame <= 1'b1;
                    event_arp   <= (kind == KIND_ARP);
                    event_icmp  <= (kind == KIND_ICMP);
                    reply_done  <= ~kind[1];
                    if (kind != KIND_ARP)
                        ident   <= ident + 16'd1;
                end
            end

            GAP: begin
                left <= left - 11'd1;
                if (left == 11'd0)
                    state <= (is_udp & ~source_done) ? DRAIN : IDLE;
            end

            default:
                if (taken & source_last)
                    state <= IDLE;
        endcase
    end

    // ========================================================================
    // Output stages
    // ========================================================================
    reg  [7:0]  a_byte     = 8'd0;
    reg         a_enable   = 1'b0;
    reg         a_start    = 1'b0;
    reg         a_covered  = 1'b0;
    reg         a_fcs      = 1'b0;
    reg  [1:0]  a_fcs_byte = 2'd0;
    reg         a_error    = 1'b0;
    reg  [31:0] crc        = 32'hFFFF_FFFF;
    wire [31:0] crc_next;

    initial begin
        tx_data   = 8'd0;
        tx_enable = 1'b0;
    end

    always @(posedge clk) begin
        a_enable   <= ~rst & ((state == PREAMBLE) | (state == HEADER) | (state == BODY)
                            | (state == PAD) | (state == FCS));
        a_start    <= (state == PREAMBLE);
        a_covered  <= (state == HEADER) | (state == BODY) | (state == PAD);
        a_fcs      <= (state == FCS);
        a_fcs_byte <= 2'd3 - left[1:0];
        a_error    <= frame_error;
        case (state)
            PREAMBLE: a_byte <= (left == 11'd0) ? 8'hD5 : 8'h55;
            HEADER:   a_byte <= header_byte;
            BODY:     a_byte <= source_done ? 8'h00 : source_data;
            default:  a_byte <= 8'h00;
        endcase
    end

    eth_crc32 generate_crc (.crc_in(crc), .data(a_byte), .crc_out(crc_next));

    // A frame whose source broke the contract leaves with the FCS not
    // inverted, so every receiver drops it.
    wire [31:0] fcs = a_error ? crc : ~crc;

    always @(posedge clk) begin
        if (a_start)
            crc <= 32'hFFFF_FFFF;
        else if (a_covered)
            crc <= crc_next;
        tx_data   <= a_fcs ? fcs[8 * a_fcs_byte +: 8] : a_byte;
        tx_enable <= a_enable;
    end

endmodule
