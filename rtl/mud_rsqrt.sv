// Reciprocal square root of a diagonal by table seed and two Newton steps.
module mud_rsqrt (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [10:0] value,
    output logic        release_early,
    output logic        done,
    output logic [10:0] root
);

    // SEQUENCE
    // The root is loaded at the end of step 12. release_early comes two cycles before done,
    // which is as early as a lane can take the scaled results through its bypass: the lanes
    // scale with a copy of the root that they take a cycle after done.
    logic       running;
    logic [3:0] step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step <= 4'd0;
            done <= 1'b0;
        end else begin
            done <= running && step == 4'd12;
            if (start) begin
                running <= 1'b1;
                step <= 4'd1;
            end else if (running) begin
                running <= step != 4'd12;
                step <= step + 4'd1;
            end
        end
    end

    assign release_early = running && step == 4'd10;

    // NORMALISE
    logic [2:0]  half_shift;
    logic [10:0] normalised;
    logic [5:0]  seed_index;
    logic [14:0] seed;

    always_comb begin
        if (value[10:9] != 2'd0) begin
            half_shift = 3'd0;
        end else if (value[8:7] != 2'd0) begin
            half_shift = 3'd1;
        end else if (value[6:5] != 2'd0) begin
            half_shift = 3'd2;
        end else if (value[4:3] != 2'd0) begin
            half_shift = 3'd3;
        end else if (value[2:1] != 2'd0) begin
            half_shift = 3'd4;
        end else begin
            half_shift = 3'd5;
        end
    end

    assign normalised = value << {half_shift, 1'b0};
    assign seed_index = normalised[10:5] - 6'd16;

    mud_rsqrt_seed u_seed (
        .index (seed_index),
        .seed  (seed)
    );

    // NEWTON STEPS
    // Steps 1 to 12 run six products, each in two cycles (three partial products, then
    // their sum): y*y, dn*t, y*v, twice.
    // The second cycle of a product also loads the operands of the next one.
    // The widths are exact for every d from 1 to 2047.
    logic [14:0] estimate;
    logic [10:0] scaled;
    logic [2:0]  shift_reg;
    logic [1:0]  kind;
    logic        second_cycle;
    logic [14:0] factor_a;
    logic [15:0] factor_b;
    logic [20:0] partial_low;
    logic [19:0] partial_middle;
    logic [19:0] partial_high;
    logic [30:0] product;
    logic [15:0] scaled_product;
    logic [14:0] next_estimate;

    assign second_cycle = !step[0];
    assign product = {partial_high, 11'd0} + {5'd0, partial_middle, 6'd0} + {10'd0, partial_low};
    assign scaled_product = product[27:12];
    assign next_estimate = product[28:14];

    always_ff @(posedge clk) begin
        if (start) begin
            estimate <= seed;
            scaled <= normalised;
            shift_reg <= half_shift;
            kind <= 2'd0;
            factor_a <= seed;
            factor_b <= {1'b0, seed};
        end else if (running) begin
            if (!second_cycle) begin
                partial_low <= factor_a * factor_b[5:0];
                partial_middle <= factor_a * factor_b[10:6];
                partial_high <= factor_a * factor_b[15:11];
            end else begin
                unique case (kind)
                    2'd0: begin
                        factor_a <= {4'd0, scaled};
                        factor_b <= product[28:13];
                        kind <= 2'd1;
                    end
                    2'd1: begin
                        factor_a <= estimate;
                        factor_b <= {1'b0, 15'd24576 - scaled_product[14:0]};
                        kind <= 2'd2;
                    end
                    default: begin
                        estimate <= next_estimate;
                        factor_a <= next_estimate;
                        factor_b <= {1'b0, next_estimate};
                        kind <= 2'd0;
                    end
                endcase
            end
        end
    end

    // ROUND
    // The last product is rounded directly: ((p >> 14) + 2^(h-1)) >> h equals
    // (p + 2^(h+13)) >> (h+14) because the added constant is a multiple of 2^14.
    logic [2:0]  final_shift;
    logic [31:0] rounding_sum;
    logic [17:0] rounded;

    assign final_shift = 3'd6 - shift_reg;
    assign rounding_sum = {1'b0, partial_high, 11'd0} + {6'd0, partial_middle, 6'd0} + {11'd0, partial_low}
        + (32'd1 << (5'd13 + 5'(final_shift)));
    assign rounded = 18'(rounding_sum >> (5'd14 + 5'(final_shift)));

    always_ff @(posedge clk) begin
        if (running && step == 4'd12) begin
            root <= rounded > 18'd2047 ? 11'd2047 : rounded[10:0];
        end
    end

endmodule
