// ============================================================================
// reset_sync.v  Reset with asynchronous assertion, synchronous release
// ============================================================================

// Assertion does not wait for the clock, so a domain whose clock is stopped
// enters reset at once and leaves it only after two edges of a running clock.

// The second stage can be built more than once, so a large unit takes its
// own copy, placed near it, instead of a long route from the one output.
// Every copy changes on the same edges as the output. Without copies the
// copies port carries the output.

module reset_sync #(
    parameter COPIES = 0
) (
    input  wire                                   clk,
    input  wire                                   request,
    output wire                                   reset,
    output wire [(COPIES > 0 ? COPIES - 1 : 0):0] copies
);

    (* async_reg = "true" *) reg stage1 = 1'b1;
    (* async_reg = "true" *) reg stage2 = 1'b1;

    always @(posedge clk or posedge request)
        if (request)
            stage1 <= 1'b1;
        else
            stage1 <= 1'b0;

    // Every second stage is kept, or synthesis merges them into one
    (* keep *) always @(posedge clk or posedge request)
        if (request)
            stage2 <= 1'b1;
        else
            stage2 <= stage1;

    genvar copy;
    generate
        if (COPIES == 0) begin : output_only
            assign copies = stage2;
        end

        for (copy = 0; copy < COPIES; copy = copy + 1) begin : stage2_copy
            (* async_reg = "true" *) reg stage = 1'b1;

            (* keep *) always @(posedge clk or posedge request)
                if (request)
                    stage <= 1'b1;
                else
                    stage <= stage1;

            assign copies[copy] = stage;
        end
    endgenerate

    assign reset = stage2;

endmodule
