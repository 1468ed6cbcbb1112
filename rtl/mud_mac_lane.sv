// One complex multiply-accumulate lane with its column registers, rounding and scaling.
module mud_mac_lane #(
    parameter int ISSUE_DELAY = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        substitute,

    // ISSUE (ISSUE_DELAY cycles ahead of the operands)
    input  logic        issue_valid,
    input  logic        issue_term,
    input  logic        issue_first,
    input  logic        issue_last,
    input  logic        issue_diagonal,
    input  logic        issue_wait_root,
    input  logic        issue_store,
    input  logic [2:0]  issue_accumulator,
    input  logic        issue_column_b,
    input  logic [3:0]  issue_index,
    input  logic [3:0]  issue_store_index,
    input  logic [8:0]  issue_tag,
    input  logic        load_valid,
    input  logic [3:0]  load_index,

    // OPERANDS
    input  logic [23:0] bank_data,
    input  logic [23:0] broadcast,
    input  logic [23:0] w_value,
    input  logic [10:0] item_root,
    input  logic        init_valid,
    input  logic        init_conjugate,
    input  logic [23:0] init_value,
    output logic [23:0] own_operand,

    // DIAGONAL
    output logic        diagonal_valid,
    output logic [10:0] diagonal_value,
    output logic        diagonal_clamped,
    input  logic        root_valid,
    input  logic [10:0] root,

    // RESULT
    output logic        result_valid,
    output logic [23:0] result,
    output logic [8:0]  result_tag,
    output logic [3:0]  result_index,
    output logic        result_diagonal,
    output logic        busy
);

    // MODE
    // A local copy of the job mode, because it selects every operand of the lane.
    logic substitute_mode;

    always_ff @(posedge clk) begin
        substitute_mode <= substitute;
    end

    typedef struct packed {
        logic       term;
        logic       first;
        logic       last;
        logic       diagonal;
        logic       wait_root;
        logic       store;
        logic [2:0] accumulator;
        logic       column_b;
        logic [3:0] index;
        logic [3:0] store_index;
        logic [8:0] tag;
    } item_t;

    // ISSUE DELAY
    item_t                  issue_item;
    item_t                  delay_item [ISSUE_DELAY];
    logic [ISSUE_DELAY-1:0] delay_valid;

    assign issue_item = '{
        term:        issue_term,
        first:       issue_first,
        last:        issue_last,
        diagonal:    issue_diagonal,
        wait_root:   issue_wait_root,
        store:       issue_store,
        accumulator: issue_accumulator,
        column_b:    issue_column_b,
        index:       issue_index,
        store_index: issue_store_index,
        tag:         issue_tag
    };

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid <= '0;
        end else begin
            delay_valid <= {delay_valid[ISSUE_DELAY-2:0], issue_valid};
        end
    end

    always_ff @(posedge clk) begin
        delay_item[0] <= issue_item;
        for (int stage = 1; stage < ISSUE_DELAY; stage++) begin
            delay_item[stage] <= delay_item[stage-1];
        end
    end

    // LOAD DELAY
    // Column loads run beside the items, so a column can be loaded while the previous one is in use.
    logic [ISSUE_DELAY-1:0]      load_delay_valid;
    logic [ISSUE_DELAY-1:0][3:0] load_delay_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_delay_valid <= '0;
        end else begin
            load_delay_valid <= {load_delay_valid[ISSUE_DELAY-2:0], load_valid};
        end
    end

    always_ff @(posedge clk) begin
        load_delay_index <= {load_delay_index[ISSUE_DELAY-2:0], load_index};
    end

    // COLUMN REGISTERS
    item_t       operand_item;
    logic [23:0] column_b [16];
    logic [23:0] column_d [16];
    logic [23:0] column_d_read;

    assign operand_item = delay_item[ISSUE_DELAY-1];

    assign own_operand = operand_item.column_b ? column_b[operand_item.index] : column_d_read;

    always_ff @(posedge clk) begin
        if (load_delay_valid[ISSUE_DELAY-1]) begin
            column_b[load_delay_index[ISSUE_DELAY-1]] <= bank_data;
        end
    end

    // FETCH
    // Both modes register their operands here, so the mode and the far bank words are
    // settled a cycle ahead of the multiplier. Factoring takes them from the column
    // registers and the broadcast, substitution from its own bank word and the w buffer.
    logic [23:0] conjugate_side;
    logic [23:0] substitute_conjugate;
    logic [10:0] root_entry;
    logic        fetch_valid;
    item_t       fetch_item;
    logic [23:0] fetch_conjugate;
    logic [23:0] fetch_plain;
    logic [10:0] fetch_root;
    logic        fetch_init_valid;
    logic        fetch_init_conjugate;
    logic [23:0] fetch_init;

    assign conjugate_side = operand_item.term ? broadcast : 24'd0;
    assign substitute_conjugate = operand_item.term ? bank_data : 24'd0;

    // Substitution keeps the reciprocals of its own columns in column_b.
    assign root_entry = column_b[operand_item.index][22:12];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= delay_valid[ISSUE_DELAY-1];
        end
    end

    always_ff @(posedge clk) begin
        fetch_item <= operand_item;
        if (substitute_mode) begin
            fetch_conjugate <= substitute_conjugate;
            fetch_plain <= w_value;
            fetch_root <= root_entry;
        end else begin
            fetch_conjugate <= conjugate_side;
            fetch_plain <= own_operand;
            fetch_root <= item_root;
        end
        fetch_init_valid <= init_valid;
        fetch_init_conjugate <= init_conjugate;
        fetch_init <= init_value;
    end

    // PARTIAL PRODUCTS
    logic signed [11:0] a_re;
    logic signed [11:0] a_im;
    logic signed [6:0]  b_re_low;
    logic signed [5:0]  b_re_high;
    logic signed [6:0]  b_im_low;
    logic signed [5:0]  b_im_high;

    assign a_re = fetch_conjugate[11:0];
    assign a_im = fetch_conjugate[23:12];
    assign b_re_low = {1'b0, fetch_plain[5:0]};
    assign b_re_high = fetch_plain[11:6];
    assign b_im_low = {1'b0, fetch_plain[17:12]};
    assign b_im_high = fetch_plain[23:18];

    logic               partial_valid;
    item_t              partial_item;
    logic               partial_forward;
    logic [7:0]         partial_select;
    logic [10:0]        partial_root;
    logic               partial_init_valid;
    logic               partial_init_conjugate;
    logic [23:0]        partial_init;
    logic signed [18:0] re_re_low;
    logic signed [17:0] re_re_high;
    logic signed [18:0] im_im_low;
    logic signed [17:0] im_im_high;
    logic signed [18:0] re_im_low;
    logic signed [17:0] re_im_high;
    logic signed [18:0] im_re_low;
    logic signed [17:0] im_re_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= fetch_valid;
        end
    end

    always_ff @(posedge clk) begin
        partial_item <= fetch_item;
        partial_forward <= partial_valid && partial_item.accumulator == fetch_item.accumulator;
        partial_select <= 8'd1 << fetch_item.accumulator;
        partial_root <= fetch_root;
        partial_init_valid <= fetch_init_valid;
        partial_init_conjugate <= fetch_init_conjugate;
        partial_init <= fetch_init;
        re_re_low <= a_re * b_re_low;
        re_re_high <= a_re * b_re_high;
        im_im_low <= a_im * b_im_low;
        im_im_high <= a_im * b_im_high;
        re_im_low <= a_re * b_im_low;
        re_im_high <= a_re * b_im_high;
        im_re_low <= a_im * b_re_low;
        im_re_high <= a_im * b_re_high;
    end

    // TERM
    // conj(a) * b, rounded by 10 bits per component, less the init value. The init is
    // subtracted before the shift, which is exact because it is scaled by 1024.
    logic signed [25:0] sum_re;
    logic signed [25:0] sum_im;
    logic               term_valid;
    item_t              term_item;
    logic [10:0]        term_root;
    logic signed [15:0] term_re;
    logic signed [15:0] term_im;
    logic signed [19:0] previous_re;
    logic signed [19:0] previous_im;
    logic signed [19:0] next_re;
    logic signed [19:0] next_im;

    logic signed [25:0] init_re;
    logic signed [25:0] init_im;

    always_comb begin
        init_re = partial_init_valid ? 26'(signed'(partial_init[11:0])) : 26'sd0;
        if (!partial_init_valid) begin
            init_im = 26'sd0;
        end else if (partial_init_conjugate) begin
            init_im = -26'(signed'(partial_init[23:12]));
        end else begin
            init_im = 26'(signed'(partial_init[23:12]));
        end
    end

    assign sum_re = ((26'(re_re_high) + 26'(im_im_high)) <<< 6) + 26'(re_re_low) + 26'(im_im_low) + 26'sd512
        - (init_re <<< 10);
    assign sum_im = ((26'(re_im_high) - 26'(im_re_high)) <<< 6) + 26'(re_im_low) - 26'(im_re_low) + 26'sd512
        - (init_im <<< 10);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
        end else begin
            term_valid <= partial_valid;
        end
    end

    always_ff @(posedge clk) begin
        term_item <= partial_item;
        term_root <= partial_root;
        term_re <= sum_re[25:10];
        term_im <= sum_im[25:10];
    end

    // ACCUMULATOR READ
    // The accumulator is read one stage early. An accumulator that the accumulate stage
    // writes in the same cycle is taken from its adder. The forward flag and the one-hot
    // select are worked out a stage ahead.
    logic signed [19:0] accumulator_re [8];
    logic signed [19:0] accumulator_im [8];
    logic signed [19:0] stored_re;
    logic signed [19:0] stored_im;

    always_comb begin
        stored_re = 20'sd0;
        stored_im = 20'sd0;
        if (partial_item.first) begin
            stored_re = 20'sd0;
            stored_im = 20'sd0;
        end else if (partial_forward) begin
            stored_re = next_re;
            stored_im = next_im;
        end else begin
            for (int a = 0; a < 8; a++) begin
                stored_re = stored_re | (partial_select[a] ? accumulator_re[a] : 20'sd0);
                stored_im = stored_im | (partial_select[a] ? accumulator_im[a] : 20'sd0);
            end
        end
    end

    always_ff @(posedge clk) begin
        previous_re <= stored_re;
        previous_im <= stored_im;
    end

    // ACCUMULATE
    logic [11:0]        saturated_re;
    logic [11:0]        saturated_im;
    logic               clamp;

    assign next_re = previous_re - 20'(term_re);
    assign next_im = previous_im - 20'(term_im);

    always_comb begin
        if (next_re > 20'sd2047) begin
            saturated_re = 12'h7ff;
        end else if (next_re < -20'sd2048) begin
            saturated_re = 12'h800;
        end else begin
            saturated_re = next_re[11:0];
        end
        if (next_im > 20'sd2047) begin
            saturated_im = 12'h7ff;
        end else if (next_im < -20'sd2048) begin
            saturated_im = 12'h800;
        end else begin
            saturated_im = next_im[11:0];
        end
    end

    assign clamp = next_re <= 20'sd0;

    always_ff @(posedge clk) begin
        if (term_valid) begin
            accumulator_re[term_item.accumulator] <= next_re;
            accumulator_im[term_item.accumulator] <= next_im;
        end
    end

    // PENDING SCALE
    // A value waits here until its reciprocal is known, from the item or from the rsqrt unit.
    logic               pending;
    logic [11:0]        pending_re;
    logic [11:0]        pending_im;
    logic [10:0]        pending_root;
    logic               pending_diagonal;
    logic               pending_wait_root;
    logic               pending_store;
    logic [3:0]         pending_store_index;
    logic [8:0]         pending_tag;
    logic               finish;
    logic               fire;
    logic [10:0]        fire_root;
    logic               root_ready;
    logic [10:0]        root_copy;

    // The lane scales with its own copy of the shared root, taken a cycle after the rsqrt
    // unit has it, so the root does not cross the array in the cycle of the product. The
    // rsqrt unit releases the next dependent item a cycle later to match.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_ready <= 1'b0;
        end else begin
            root_ready <= root_valid;
        end
    end

    always_ff @(posedge clk) begin
        root_copy <= root;
    end

    assign finish = term_valid && term_item.last;
    assign fire = pending && (!pending_wait_root || root_ready);
    assign fire_root = pending_wait_root ? root_copy : pending_root;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            diagonal_valid <= 1'b0;
        end else begin
            pending <= finish || (pending && !fire);
            diagonal_valid <= finish && term_item.diagonal;
        end
    end

    always_ff @(posedge clk) begin
        if (finish) begin
            pending_re <= term_item.diagonal ? (clamp ? 12'd1 : next_re[11:0]) : saturated_re;
            pending_im <= term_item.diagonal ? 12'd0 : saturated_im;
            pending_root <= term_root;
            pending_diagonal <= term_item.diagonal;
            pending_wait_root <= term_item.wait_root;
            pending_store <= term_item.store;
            pending_store_index <= term_item.store_index;
            pending_tag <= term_item.tag;
            diagonal_value <= clamp ? 11'd1 : next_re[10:0];
            diagonal_clamped <= clamp;
        end
    end

    // SCALE
    logic               scale_valid;
    logic [10:0]        scale_root;
    logic               scale_diagonal;
    logic               scale_store;
    logic [3:0]         scale_store_index;
    logic signed [16:0] scale_re_low;
    logic signed [16:0] scale_re_middle;
    logic signed [15:0] scale_re_high;
    logic signed [16:0] scale_im_low;
    logic signed [16:0] scale_im_middle;
    logic signed [15:0] scale_im_high;
    logic signed [4:0]  root_low;
    logic signed [4:0]  root_middle;
    logic signed [3:0]  root_high;

    assign root_low = {1'b0, fire_root[3:0]};
    assign root_middle = {1'b0, fire_root[7:4]};
    assign root_high = {1'b0, fire_root[10:8]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_valid <= 1'b0;
        end else begin
            scale_valid <= fire;
        end
    end

    always_ff @(posedge clk) begin
        if (fire) begin
            scale_root <= fire_root;
            scale_diagonal <= pending_diagonal;
            scale_store <= pending_store;
            scale_store_index <= pending_store_index;
            result_tag <= pending_tag;
            scale_re_low <= signed'(pending_re) * root_low;
            scale_re_middle <= signed'(pending_re) * root_middle;
            scale_re_high <= signed'(pending_re) * root_high;
            scale_im_low <= signed'(pending_im) * root_low;
            scale_im_middle <= signed'(pending_im) * root_middle;
            scale_im_high <= signed'(pending_im) * root_high;
        end
    end

    logic signed [23:0] scaled_re;
    logic signed [23:0] scaled_im;
    logic [11:0]        result_re;
    logic [11:0]        result_im;

    assign scaled_re = ((24'(scale_re_high) <<< 8) + (24'(scale_re_middle) <<< 4) + 24'(scale_re_low)
        + 24'sd128) >>> 8;
    assign scaled_im = ((24'(scale_im_high) <<< 8) + (24'(scale_im_middle) <<< 4) + 24'(scale_im_low)
        + 24'sd128) >>> 8;

    always_comb begin
        if (scaled_re > 24'sd2047) begin
            result_re = 12'h7ff;
        end else if (scaled_re < -24'sd2048) begin
            result_re = 12'h800;
        end else begin
            result_re = scaled_re[11:0];
        end
        if (scaled_im > 24'sd2047) begin
            result_im = 12'h7ff;
        end else if (scaled_im < -24'sd2048) begin
            result_im = 12'h800;
        end else begin
            result_im = scaled_im[11:0];
        end
    end

    assign result_valid = scale_valid;
    assign result = scale_diagonal ? {1'b0, scale_root, result_re} : {result_im, result_re};
    assign result_diagonal = scale_diagonal;
    assign result_index = scale_store_index;

    always_ff @(posedge clk) begin
        if (scale_valid && scale_store) begin
            column_d[scale_store_index] <= result;
        end
    end

    // A result is passed straight to an operand read in the cycle it is stored.
    always_comb begin
        if (scale_valid && scale_store && scale_store_index == operand_item.index) begin
            column_d_read = result;
        end else begin
            column_d_read = column_d[operand_item.index];
        end
    end

    assign busy = |delay_valid || |load_delay_valid || fetch_valid || partial_valid || term_valid
        || pending || scale_valid;

endmodule
