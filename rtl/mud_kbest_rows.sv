// Factor rows, layer operands and feedback sums written from the captured bank words.
module mud_kbest_rows #(
    parameter int LANES = 4,
    parameter int ITEMS = 4
) (
    input  logic                       clk,

    // CAPTURED WORDS
    input  logic [LANES-1:0]           word_valid,
    input  logic [LANES-1:0][1:0]      word_kind,
    input  logic [LANES-1:0][1:0]      word_item,
    input  logic [LANES-1:0]           word_parity,
    input  logic [LANES-1:0]           word_list,     // decisions still in list entry 0
    input  logic [LANES-1:0][23:0]     word_data,
    input  logic                       sample_valid,   // matched-filter value w
    input  logic                       sample_parity,
    input  logic [23:0]                sample_data,

    // DECISIONS OF THE PREVIOUS BLOCK
    input  logic [31:0]                list_decisions,
    input  logic [31:0]                held_decisions,

    // LAYER OPERANDS
    input  logic                       parity,
    output logic [18:0]                base_re,
    output logic [18:0]                base_im,
    output logic [12:0]                coupling_u,
    output logic [12:0]                coupling_v,
    output logic [11:0]                diagonal,
    output logic [15:1][12:0]          row_u,
    output logic [15:1][12:0]          row_v
);

    localparam logic [1:0] KIND_TREE = 2'd0;
    localparam logic [1:0] KIND_COUPLING = 2'd1;
    localparam logic [1:0] KIND_DIAGONAL = 2'd2;
    localparam logic [1:0] KIND_FEEDBACK = 2'd3;

    // FOLDED COLUMN MAP
    function automatic int column_of(int bank, int item);
        int count;
        count = 0;
        for (int c = 0; c < 16; c++) begin
            int group;
            int place;
            group = c / LANES;
            place = (group % 2 == 0) ? c % LANES : LANES - 1 - c % LANES;
            if (place == bank) begin
                if (count == item) begin
                    return c;
                end
                count++;
            end
        end
        return 16;
    endfunction

    // WORD SPLIT
    logic [LANES-1:0][12:0] word_u;
    logic [LANES-1:0][12:0] word_v;

    always_comb begin
        for (int b = 0; b < LANES; b++) begin
            logic [12:0] re;
            logic [12:0] im;
            re = {word_data[b][11], word_data[b][11:0]};
            im = {word_data[b][23], word_data[b][23:12]};
            word_u[b] = re - im;
            word_v[b] = re + im;
        end
    end

    // TREE ROW
    // Column c arrives only from its own bank, so each register has one source.
    logic [15:1][12:0] tree_u;
    logic [15:1][12:0] tree_v;

    for (genvar b = 0; b < LANES; b++) begin : gen_tree_bank
        for (genvar n = 0; n < ITEMS; n++) begin : gen_tree_item
            localparam int COLUMN = column_of(b, n);
            if (COLUMN >= 1 && COLUMN < 16) begin : gen_column
                always_ff @(posedge clk) begin
                    if (word_valid[b] && word_kind[b] == KIND_TREE && word_item[b] == 2'(n)) begin
                        tree_u[COLUMN] <= word_u[b];
                        tree_v[COLUMN] <= word_v[b];
                    end
                end
            end
        end
    end

    assign row_u = tree_u;
    assign row_v = tree_v;

    // COUPLING ENTRY AND DIAGONAL PER LAYER PARITY
    logic [1:0][12:0] held_u;
    logic [1:0][12:0] held_v;
    logic [1:0][11:0] held_diagonal;
    // The diagonal of the first layer of a block and the diagonal of the next layer can
    // arrive in one cycle, so each parity has its own write.
    always_ff @(posedge clk) begin
        for (int k = 0; k < 2; k++) begin
            for (int b = 0; b < LANES; b++) begin
                if (word_valid[b] && word_parity[b] == 1'(k)) begin
                    if (word_kind[b] == KIND_COUPLING) begin
                        held_u[k] <= word_u[b];
                        held_v[k] <= word_v[b];
                    end
                    if (word_kind[b] == KIND_DIAGONAL) begin
                        held_diagonal[k] <= word_data[b][11:0];
                    end
                end
            end
        end
    end

    assign coupling_u = held_u[parity];
    assign coupling_v = held_v[parity];
    assign diagonal = held_diagonal[parity];

    // FEEDBACK TERMS
    // The decision of each feedback word is picked from the list as the word arrives and
    // registered with it, because the pick and the sum do not fit one cycle together. The
    // w sample is held back with them, so every sum is written a cycle after its words;
    // the layer that reads it starts a period later.
    logic [LANES-1:0][1:0]  decision;
    logic [LANES-1:0]       term_active;
    logic [LANES-1:0]       term_parity;
    logic [LANES-1:0][1:0]  term_decision;
    logic [LANES-1:0][23:0] term_data;
    logic                   term_sample_valid;
    logic                   term_sample_parity;
    logic [23:0]            term_sample_data;

    always_comb begin
        for (int b = 0; b < LANES; b++) begin
            decision[b] = 2'd0;
            for (int n = 0; n < ITEMS; n++) begin
                int column;
                column = column_of(b, n);
                if (column < 16 && word_item[b] == 2'(n)) begin
                    decision[b] = word_list[b] ? list_decisions[2*column +: 2] : held_decisions[2*column +: 2];
                end
            end
        end
    end

    // The term flags have no reset. A stale sum written in the first cycle after a reset
    // goes to a base that its w sample starts afresh before any layer reads it.
    always_ff @(posedge clk) begin
        for (int b = 0; b < LANES; b++) begin
            term_active[b] <= word_valid[b] && word_kind[b] == KIND_FEEDBACK;
        end
        term_parity <= word_parity;
        term_decision <= decision;
        term_data <= word_data;
        term_sample_valid <= sample_valid;
        term_sample_parity <= sample_parity;
        term_sample_data <= sample_data;
    end

    // FEEDBACK SUM
    // base = 4 w - sum F[i][c] s[c]. The w sample starts the sum and the row words of
    // up to four cycles are subtracted as they arrive, four banks at a time.
    logic [1:0][18:0] held_base_re;
    logic [1:0][18:0] held_base_im;
    logic             sum_write;
    logic             sum_parity;
    logic [18:0]      start_re;
    logic [18:0]      start_im;
    logic [18:0]      next_re;
    logic [18:0]      next_im;

    always_comb begin
        sum_write = term_sample_valid;
        sum_parity = term_sample_parity;
        for (int b = 0; b < LANES; b++) begin
            if (term_active[b]) begin
                sum_write = 1'b1;
                sum_parity = term_parity[b];
            end
        end
    end

    assign start_re = term_sample_valid ? {{5{term_sample_data[11]}}, term_sample_data[11:0], 2'b00}
        : held_base_re[sum_parity];
    assign start_im = term_sample_valid ? {{5{term_sample_data[23]}}, term_sample_data[23:12], 2'b00}
        : held_base_im[sum_parity];

    // -(F s).re = -a F.re + b F.im and -(F s).im = -b F.re - a F.im with a, b = +-1.
    // Operands are inverted for a negative sign with the +1 counted, and summed as unsigned
    // with their sign bits flipped; the flips are taken off as one constant.
    localparam logic [18:0] FEEDBACK_OFFSET = 19'(-4096 * LANES);

    always_comb begin
        logic [18:0] sum_re;
        logic [18:0] sum_im;
        sum_re = start_re + FEEDBACK_OFFSET;
        sum_im = start_im + FEEDBACK_OFFSET;
        for (int b = 0; b < LANES; b++) begin
            logic        active;
            logic [11:0] re;
            logic [11:0] im;
            logic        invert_a;
            logic        invert_b;
            logic        invert_c;
            active = term_active[b];
            re = active ? term_data[b][11:0] : 12'd0;
            im = active ? term_data[b][23:12] : 12'd0;
            invert_a = active && !term_decision[b][0];
            invert_b = active && !term_decision[b][1];
            invert_c = active && term_decision[b][1];
            sum_re = sum_re + 19'(re ^ {!invert_a, {11{invert_a}}}) + 19'(invert_a);
            sum_re = sum_re + 19'(im ^ {!invert_c, {11{invert_c}}}) + 19'(invert_c);
            sum_im = sum_im + 19'(re ^ {!invert_b, {11{invert_b}}}) + 19'(invert_b);
            sum_im = sum_im + 19'(im ^ {!invert_a, {11{invert_a}}}) + 19'(invert_a);
        end
        next_re = sum_re;
        next_im = sum_im;
    end

    always_ff @(posedge clk) begin
        if (sum_write) begin
            held_base_re[sum_parity] <= next_re;
            held_base_im[sum_parity] <= next_im;
        end
    end

    assign base_re = held_base_re[parity];
    assign base_im = held_base_im[parity];

endmodule
