// Centroid unit, the exact rounded ToT-weighted mean in sixteenths
//
// Each quotient floor((32 S + W) / 2W) comes from a reciprocal of W, taken from
// a 32-entry table on the normalized W and one Newton step. The normalization by
// the leading zeros of W is a multiply by a one-hot power of two, so it takes
// multipliers instead of three barrel shifters. Two more multipliers form both
// quotient estimates and multiply them back by 2W, and a sign test corrects the
// estimate, which is never high and at most one low. Those two are busy for two
// cycles per cluster, so a cluster may enter only every second cycle, while
// single hits and end markers may follow in any cycle.
module core_centroid (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,
    input  wire [1:0]  in_kind,
    input  wire [9:0]  in_origin_row,
    input  wire [7:0]  in_origin_column,
    input  wire [7:0]  in_count,
    input  wire [11:0] in_weight,
    input  wire [15:0] in_row_sum,
    input  wire [14:0] in_column_sum,
    input  wire        in_split,

    output reg         out_valid,
    output reg         out_end,
    output reg  [31:0] out_word
);

    localparam KIND_CLUSTER = 2'd0;
    localparam KIND_SINGLE = 2'd1;

    localparam STAGES = 8;

    // Record travelling alongside the arithmetic. A single hit carries its final
    // word. A cluster carries split, count and its window origin in bits 28..11
    // until the last stage puts the centroid there.
    reg [STAGES-1:0] valid;
    reg [STAGES-1:0] cluster;
    reg [STAGES-1:0] single;
    reg [31:0]       word1;
    reg [12:0]       divisor1;
    reg [13:0]       row_low1;
    reg [13:0]       column_low1;

    // delay lines, stage k + 1 at slice k
    reg [6*32-1:0]   word_line;
    reg [4*13-1:0]   divisor_line;
    reg [5*14-1:0]   row_low_line;
    reg [5*14-1:0]   column_low_line;
    wire [12:0]      divisor5 = divisor_line[3*13 +: 13];
    wire [13:0]      row_low6 = row_low_line[4*14 +: 14];
    wire [13:0]      column_low6 = column_low_line[4*14 +: 14];
    wire [31:0]      word7 = word_line[5*32 +: 32];

    // reciprocal seed, 2^20 / (2048 + 64 i + 32) rounded
    function [8:0] seed(input [4:0] index);
        begin
            case (index)
                5'd0:  seed = 9'd504;
                5'd1:  seed = 9'd489;
                5'd2:  seed = 9'd475;
                5'd3:  seed = 9'd462;
                5'd4:  seed = 9'd449;
                5'd5:  seed = 9'd437;
                5'd6:  seed = 9'd426;
                5'd7:  seed = 9'd415;
                5'd8:  seed = 9'd405;
                5'd9:  seed = 9'd395;
                5'd10: seed = 9'd386;
                5'd11: seed = 9'd377;
                5'd12: seed = 9'd368;
                5'd13: seed = 9'd360;
                5'd14: seed = 9'd352;
                5'd15: seed = 9'd345;
                5'd16: seed = 9'd338;
                5'd17: seed = 9'd331;
                5'd18: seed = 9'd324;
                5'd19: seed = 9'd318;
                5'd20: seed = 9'd312;
                5'd21: seed = 9'd306;
                5'd22: seed = 9'd301;
                5'd23: seed = 9'd295;
                5'd24: seed = 9'd290;
                5'd25: seed = 9'd285;
                5'd26: seed = 9'd280;
                5'd27: seed = 9'd275;
                5'd28: seed = 9'd271;
                5'd29: seed = 9'd266;
                5'd30: seed = 9'd262;
                default: seed = 9'd258;
            endcase
        end
    endfunction

    // 2^s for s leading zeros of the weight
    function [11:0] scale(input [11:0] value);
        integer k;
        reg found;
        begin
            scale = 12'd0;
            found = 1'b0;
            for (k = 11; k >= 0; k = k - 1) begin
                if (!found && value[k])
                    scale[11-k] = 1'b1;
                found = found | value[k];
            end
        end
    endfunction

    // Stage 1 keeps the low 14 bits of X - D = 32 S - W for the correction in
    // stage 7.
    reg [11:0] scale1;
    reg [11:0] weight1;
    reg [15:0] row_sum1;
    reg [14:0] column_sum1;
    wire [3:0] count_field = (in_count > 8'd15) ? 4'd15 : in_count[3:0];
    // The two layouts are merged with gates rather than a select, because
    // synthesis turns a select of constant bits into a reset net of its own.
    wire        single_in = (in_kind == KIND_SINGLE);
    wire [31:0] single_word = {1'b0, in_split, 1'b1, in_origin_row[8:0], 4'd0, in_origin_column, 4'd0, 4'd1};
    wire [31:0] cluster_word = {1'b0, in_split, 1'b0, in_origin_row, in_origin_column, 7'd0, count_field};
    wire [31:0] word_in = (single_word & {32{single_in}}) | (cluster_word & {32{!single_in}});

    // Every stage takes the core reset, which nothing downstream needs, so that
    // the data flops can share logic tiles with the valid flops.
    always @(posedge clk) begin
        if (rst) begin
            scale1 <= 12'd0;
            weight1 <= 12'd0;
            row_sum1 <= 16'd0;
            column_sum1 <= 15'd0;
            row_low1 <= 14'd0;
            column_low1 <= 14'd0;
            divisor1 <= 13'd0;
            word1 <= 32'd0;
        end else begin
            scale1 <= scale(in_weight);
            weight1 <= in_weight;
            row_sum1 <= in_row_sum;
            column_sum1 <= in_column_sum;
            row_low1 <= {in_row_sum[8:0], 5'd0} - {2'd0, in_weight};
            column_low1 <= {in_column_sum[8:0], 5'd0} - {2'd0, in_weight};
            divisor1 <= {in_weight, 1'b0};
            word1 <= word_in;
        end
    end

    // Stage 2 normalizes on three multipliers. Wn = W 2^s lies in 2,048 to
    // 4,095 and S 2^s below 2^17, so the dropped product bits are always zero.
    reg [11:0] normal2;
    reg [16:0] row_scaled2;
    reg [16:0] column_scaled2;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] normal_product = weight1 * scale1;
    wire [27:0] row_scaled_product = row_sum1 * scale1;
    wire [26:0] column_scaled_product = column_sum1 * scale1;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (rst) begin
            normal2 <= 12'd0;
            row_scaled2 <= 17'd0;
            column_scaled2 <= 17'd0;
        end else begin
            normal2 <= normal_product[11:0];
            row_scaled2 <= row_scaled_product[16:0];
            column_scaled2 <= column_scaled_product[16:0];
        end
    end

    // Stage 3 looks up the seed and forms the estimate operand
    // (X 2^s) >> 4 = 2 S 2^s + (Wn >> 4), the top 18 bits of X 2^s.
    reg [8:0]  seed3;
    reg [20:0] product3;
    reg [17:0] row_estimate3;
    reg [17:0] column_estimate3;
    wire [8:0] seed2 = seed(normal2[10:6]);

    always @(posedge clk) begin
        if (rst) begin
            seed3 <= 9'd0;
            product3 <= 21'd0;
            row_estimate3 <= 18'd0;
            column_estimate3 <= 18'd0;
        end else begin
            seed3 <= seed2;
            product3 <= normal2 * seed2;
            row_estimate3 <= {row_scaled2, 1'b0} + {10'd0, normal2[11:4]};
            column_estimate3 <= {column_scaled2, 1'b0} + {10'd0, normal2[11:4]};
        end
    end

    // stage 4: Newton step, 1/W near 2^28 / W
    reg [17:0] reciprocal4;
    reg [17:0] row_estimate4;
    reg [17:0] column_estimate4;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [20:0] correction3 = 21'd0 - product3;
    wire [26:0] refined3 = seed3 * correction3[20:3];
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (rst) begin
            reciprocal4 <= 18'd0;
            row_estimate4 <= 18'd0;
            column_estimate4 <= 18'd0;
        end else begin
            reciprocal4 <= refined3[26:9];
            row_estimate4 <= row_estimate3;
            column_estimate4 <= column_estimate3;
        end
    end

    // stages 5 and 6, the estimate and then the estimate times 2W on the same two multipliers
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [35:0] row_product;
    reg  [35:0] column_product;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        estimate_slot = valid[3] && cluster[3];
    wire [17:0] row_factor_a = estimate_slot ? row_estimate4 : {9'd0, row_product[33:25]};
    wire [17:0] row_factor_b = estimate_slot ? reciprocal4 : {5'd0, divisor5};
    wire [17:0] column_factor_a = estimate_slot ? column_estimate4 : {9'd0, column_product[33:25]};
    wire [17:0] column_factor_b = estimate_slot ? reciprocal4 : {5'd0, divisor5};
    reg  [8:0]  row_quotient6;
    reg  [8:0]  column_quotient6;

    always @(posedge clk) begin
        if (rst) begin
            row_product <= 36'd0;
            column_product <= 36'd0;
            row_quotient6 <= 9'd0;
            column_quotient6 <= 9'd0;
        end else begin
            row_product <= row_factor_a * row_factor_b;
            column_product <= column_factor_a * column_factor_b;
            row_quotient6 <= row_product[33:25];
            column_quotient6 <= column_product[33:25];
        end
    end

    // Stage 7 corrects the estimate. X - D - q0 D lies in -D to D - 1, inside
    // 14 bits, so its sign on the low 14 bits says whether q0 is one low.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] row_rest = row_low6 - row_product[13:0];
    wire [13:0] column_rest = column_low6 - column_product[13:0];
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [8:0]  row_quotient7;
    reg  [8:0]  column_quotient7;
    reg         row_low7;
    reg         column_low7;

    always @(posedge clk) begin
        if (rst) begin
            row_quotient7 <= 9'd0;
            column_quotient7 <= 9'd0;
            row_low7 <= 1'b0;
            column_low7 <= 1'b0;
        end else begin
            row_quotient7 <= row_quotient6;
            column_quotient7 <= column_quotient6;
            row_low7 <= !row_rest[13];
            column_low7 <= !column_rest[13];
        end
    end

    // Stage 8 adds the correction as the carry in and places the centroid in
    // the module. 16 origin_row is negative for a window above the module, but
    // the sum never is.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] row16 = {word7[28:19], 4'd0} + {5'd0, row_quotient7} + {13'd0, row_low7};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [11:0] column16 = {word7[18:11], 4'd0} + {3'd0, column_quotient7} + {11'd0, column_low7};

    // pipeline registers
    always @(posedge clk) begin
        if (rst) begin
            valid <= {STAGES{1'b0}};
            cluster <= {STAGES{1'b0}};
            single <= {STAGES{1'b0}};
            word_line <= {6*32{1'b0}};
            divisor_line <= {4*13{1'b0}};
            row_low_line <= {5*14{1'b0}};
            column_low_line <= {5*14{1'b0}};
        end else begin
            valid <= {valid[STAGES-2:0], in_valid};
            cluster <= {cluster[STAGES-2:0], in_kind == KIND_CLUSTER};
            single <= {single[STAGES-2:0], in_kind == KIND_SINGLE};
            word_line <= {word_line[5*32-1:0], word1};
            divisor_line <= {divisor_line[3*13-1:0], divisor1};
            row_low_line <= {row_low_line[4*14-1:0], row_low1};
            column_low_line <= {column_low_line[4*14-1:0], column_low1};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_end <= 1'b0;
            out_word <= 32'd0;
        end else begin
            out_valid <= valid[STAGES-2];
            out_end <= !cluster[STAGES-2] && !single[STAGES-2];
            out_word <= word7;
            // bits 7..4 of word7 are zero in every layout
            out_word[7:4] <= column16[3:0] & {4{cluster[STAGES-2]}};
            if (cluster[STAGES-2])
                out_word[28:8] <= {row16[12:0], column16[11:4]};
        end
    end

`ifndef SYNTHESIS
    // the back multiply of one cluster uses the cycle in which the next could start
    always @(posedge clk) begin
        if (!rst && in_valid && in_kind == KIND_CLUSTER && valid[0] && cluster[0])
            $fatal(1, "core_centroid: two clusters in consecutive cycles");
    end
`endif

endmodule
