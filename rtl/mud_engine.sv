// MAC array, reciprocal square root and the control of factoring and substitution.
module mud_engine #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // JOB
    input  logic                   job_start,
    output logic                   job_ready,
    input  logic                   job_substitute,
    input  logic [3:0]             job_codes_m1,
    input  logic                   job_rows3,
    input  logic [7:0]             job_threshold,
    input  logic                   job_half,
    output logic                   job_done,
    output logic                   clamp_event,
    output logic                   unconverged_event,

    // SYSTEM-MATRIX BUFFER
    output logic                   sm_read_enable,
    output logic [8:0]             sm_read_address,
    input  logic [23:0]            sm_read_data,

    // MATCHED-FILTER BUFFER
    output logic                   mf_read_enable,
    output logic [8:0]             mf_read_address,
    input  logic [23:0]            mf_read_data,
    output logic                   mf_write_enable,
    output logic [8:0]             mf_write_address,
    output logic [23:0]            mf_write_data,

    // FACTOR BANKS
    output logic [LANES-1:0]       bank_enable,
    output logic [LANES-1:0]       bank_write,
    output logic [LANES-1:0][8:0]  bank_address,
    output logic [LANES-1:0][23:0] bank_write_data,
    input  logic [LANES-1:0][23:0] bank_read_data
);

    localparam int SLOTS = (16 + LANES - 1) / LANES;
    localparam int ISSUE_DELAY = 4;
    localparam int FIFO_DEPTH = 5;

    // FOLDED COLUMN MAP
    function automatic int column_at(input int lane, input int slot);
        return LANES * slot + ((slot % 2 == 0) ? lane : LANES - 1 - lane);
    endfunction

    function automatic int bank_of(input int column);
        return ((column / LANES) % 2 == 0) ? column % LANES : LANES - 1 - column % LANES;
    endfunction

    function automatic int d_offset(input int column);
        int offset;
        offset = 0;
        for (int c = 0; c < column; c++) begin
            if (bank_of(c) == bank_of(column)) begin
                offset += c + 1;
            end
        end
        return offset;
    endfunction

    function automatic int b_offset(input int column);
        int offset;
        offset = 0;
        for (int c = 0; c < 16; c++) begin
            if (bank_of(c) == bank_of(column)) begin
                offset += c + 1;
            end
        end
        for (int c = 0; c < column; c++) begin
            if (bank_of(c) == bank_of(column)) begin
                offset += 16;
            end
        end
        return offset;
    endfunction

    // JOB REGISTERS
    typedef enum logic [3:0] {
        IDLE,
        D_SETUP,
        D_STEP,
        B_STEP,
        B_DRAIN,
        S_ROOTS,
        S_PROLOGUE,
        S_GROUP,
        S_DRAIN
    } state_t;

    state_t      state;
    logic        substitute;
    logic [3:0]  last_code;
    logic [4:0]  codes;
    logic        rows3;
    logic [7:0]  threshold;
    logic        half;
    logic [1:0]  pass;
    logic        exceeded;
    logic [2:0]  slot;
    logic [3:0]  step;
    logic [5:0]  item;
    logic [4:0]  block;
    logic        group_toggle;
    logic [2:0]  dependency_count;
    logic        root_pending;
    logic [15:0] column_done;
    logic        running;
    logic [LANES-1:0] compare_valid;

    logic        accept;

    assign codes = {1'b0, last_code} + 5'd1;
    assign job_ready = state == IDLE;
    assign accept = state == IDLE && job_start;

    // LANE COLUMNS OF THE CURRENT AND THE LOADED SLOT
    logic [LANES-1:0][5:0] lane_column;
    logic [LANES-1:0]      lane_valid;
    logic [LANES-1:0][8:0] lane_d_offset;
    logic [LANES-1:0][8:0] lane_b_offset;
    logic [2:0]            load_slot;
    logic [LANES-1:0][5:0] load_column;
    logic [LANES-1:0]      load_column_valid;
    logic [LANES-1:0][8:0] load_d_offset;
    logic [LANES-1:0][8:0] load_b_offset;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            lane_column[l] = '0;
            lane_d_offset[l] = '0;
            lane_b_offset[l] = '0;
            load_column[l] = '0;
            load_d_offset[l] = '0;
            load_b_offset[l] = '0;
            for (int s = 0; s < SLOTS; s++) begin
                if (slot == 3'(s)) begin
                    lane_column[l] = 6'(column_at(l, s));
                    lane_d_offset[l] = 9'(d_offset(column_at(l, s)));
                    lane_b_offset[l] = 9'(b_offset(column_at(l, s)));
                end
                if (load_slot == 3'(s)) begin
                    load_column[l] = 6'(column_at(l, s));
                    load_d_offset[l] = 9'(d_offset(column_at(l, s)));
                    load_b_offset[l] = 9'(b_offset(column_at(l, s)));
                end
            end
            lane_valid[l] = lane_column[l] < 6'(codes);
            load_column_valid[l] = load_column[l] < 6'(codes);
        end
    end

    // COLUMN OF THE CURRENT STEP
    logic [3:0] step_bank;
    logic [2:0] step_slot;
    logic [8:0] step_d_offset;
    logic [8:0] step_b_offset;
    logic [3:0] slot_last_column;
    logic [2:0] last_slot;

    always_comb begin
        step_bank = '0;
        step_slot = '0;
        step_d_offset = '0;
        step_b_offset = '0;
        for (int c = 0; c < 16; c++) begin
            if (step == 4'(c)) begin
                step_bank = 4'(bank_of(c));
                step_slot = 3'(c / LANES);
                step_d_offset = 9'(d_offset(c));
                step_b_offset = 9'(b_offset(c));
            end
        end
        last_slot = '0;
        slot_last_column = last_code;
        for (int s = 0; s < SLOTS; s++) begin
            if (last_code >= 4'(LANES * s)) begin
                last_slot = 3'(s);
            end
            if (slot == 3'(s) && 5'(LANES * s + LANES - 1) < codes) begin
                slot_last_column = 4'(LANES * s + LANES - 1);
            end
        end
    end

    // FACTOR ITEM
    logic       b_phase;
    logic       in_slot;
    logic [4:0] b_terms;
    logic [5:0] term_count;
    logic [5:0] item_count;
    logic       item_is_b;
    logic       item_is_d;
    logic       item_final;
    logic [5:0] d_item;
    logic [3:0] term_index;
    logic       dependent;
    logic       destination_pair;
    logic       source_pair;
    logic       stream;
    logic [8:0] stream_address;
    logic       loading;
    logic       column_wait;

    assign b_phase = state == B_STEP;
    assign in_slot = !b_phase && step_slot == slot;
    assign b_terms = (!b_phase && pass != 2'd1) ? codes : 5'd0;
    assign term_count = 6'(b_terms) + 6'(step);
    assign item_count = (term_count > 6'(LANES)) ? term_count : 6'(LANES);
    assign item_is_b = item < 6'(b_terms);
    assign item_is_d = !item_is_b && item < term_count;
    assign item_final = item == item_count - 6'd1;
    assign d_item = item - 6'(b_terms);
    assign term_index = item_is_b ? item[3:0] : d_item[3:0];
    assign dependent = item_is_d && term_index == step - 4'd1;
    assign destination_pair = pass != 2'd1;
    assign load_slot = state == D_STEP ? slot + 3'd1 : slot;
    assign loading = pass != 2'd1 && item <= 6'(codes)
        && (state == D_SETUP || (state == D_STEP && step == slot_last_column && slot != last_slot));
    assign source_pair = pass == 2'd3;
    assign stream = (b_phase || !in_slot) && (item_is_b || item_is_d);
    assign column_wait = (state == D_STEP || b_phase) && stream && !item_is_b && !column_done[step];

    always_comb begin
        if (item_is_b) begin
            stream_address = {half, source_pair, 7'd0} + step_b_offset + 9'(item);
        end else begin
            stream_address = {half, destination_pair, 7'd0} + step_d_offset + 9'(term_index);
        end
    end

    // SUBSTITUTION GROUP
    // Group c of block t takes w_t[c]: the lane of every code above c subtracts its M term,
    // and every lane subtracts the F terms of block t-1. M items come first, in code order,
    // so the item that completes w_t[c+1] is issued in the first cycle of the group.
    // The item counts of a group are loaded into registers when the group begins. They are
    // worked out from a registered successor code, which is always current by then: a group
    // that follows its predecessor without waiting for w has at least four items.
    logic [3:0]            next_code;
    logic [4:0]            next_block;
    logic [LANES-1:0][2:0] next_codes_up_to;
    logic [LANES-1:0][2:0] next_m_items;
    logic [LANES-1:0][2:0] next_f_items;
    logic [3:0]            next_length;
    logic [LANES-1:0][2:0] lane_codes_up_to;
    logic [LANES-1:0][2:0] lane_m_items;
    logic [LANES-1:0][2:0] lane_f_items;
    logic [3:0]            group_length;
    logic                  group_end;
    logic                  group_load;
    logic [2:0]            w_wait;
    logic                  pair_m;

    assign pair_m = block != 5'd21;

    always_ff @(posedge clk) begin
        if (state != S_GROUP) begin
            next_code <= '0;
            next_block <= 5'd21;
        end else if (step == last_code) begin
            next_code <= '0;
            next_block <= block - 5'd1;
        end else begin
            next_code <= step + 4'd1;
            next_block <= block;
        end
    end

    // Codes at or below the next code are always active, so their count per lane is a
    // constant of the folded map. The count of active codes per lane is kept per job.
    logic [LANES-1:0][2:0] lane_codes;

    always_ff @(posedge clk) begin
        if (accept) begin
            for (int l = 0; l < LANES; l++) begin
                lane_codes[l] <= '0;
                for (int s = 0; s < SLOTS; s++) begin
                    if (column_at(l, s) < 16 && 4'(column_at(l, s)) <= job_codes_m1) begin
                        lane_codes[l] <= 3'(s + 1);
                    end
                end
            end
        end
    end

    always_comb begin
        next_length = '0;
        for (int l = 0; l < LANES; l++) begin
            logic [3:0] items;
            next_codes_up_to[l] = '0;
            for (int c = 0; c < 16; c++) begin
                if (next_code == 4'(c)) begin
                    for (int s = 0; s < SLOTS; s++) begin
                        if (column_at(l, s) <= c) begin
                            next_codes_up_to[l] = 3'(s + 1);
                        end
                    end
                end
            end
            next_m_items[l] = lane_codes[l] - next_codes_up_to[l];
            next_f_items[l] = next_block != 5'd0 ? lane_codes[l] : 3'd0;
            items = 4'(next_m_items[l]) + 4'(next_f_items[l]);
            if (items > next_length) begin
                next_length = items;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (group_load) begin
            lane_codes_up_to <= next_codes_up_to;
            lane_m_items <= next_m_items;
            lane_f_items <= next_f_items;
            group_length <= next_length;
        end
    end

    assign group_end = item[3:0] == group_length - 4'd1;

    // PROLOGUE CODE
    logic [3:0] prologue_code;
    logic [3:0] prologue_bank;
    logic [2:0] prologue_slot;

    assign prologue_code = last_code - item[3:0];

    always_comb begin
        prologue_bank = '0;
        prologue_slot = '0;
        for (int c = 0; c < 16; c++) begin
            if (prologue_code == 4'(c)) begin
                prologue_bank = 4'(bank_of(c));
                prologue_slot = 3'(c / LANES);
            end
        end
    end

    // WRITE QUEUES
    // Issue stops at FIFO_DEPTH - 2 entries, because a lane can still deliver two results
    // from items already issued.
    typedef struct packed {
        logic       diagonal;
        logic [3:0] column;
        logic [8:0] address;
        logic [23:0] data;
    } write_t;

    write_t [LANES-1:0][FIFO_DEPTH-1:0] queue;
    logic [LANES-1:0][2:0]              queue_count;
    logic [LANES-1:0][2:0]              queue_head;
    logic [LANES-1:0][2:0]              queue_tail;
    write_t [LANES-1:0]                 queue_out;
    logic [LANES-1:0]                   queue_push;
    logic [LANES-1:0]                   queue_pop;
    logic                               queue_full;

    always_comb begin
        queue_full = 1'b0;
        for (int l = 0; l < LANES; l++) begin
            if (queue_count[l] >= 3'(FIFO_DEPTH - 2)) begin
                queue_full = 1'b1;
            end
        end
    end

    // LANE INTERFACE
    logic [LANES-1:0]       issue_valid;
    logic [LANES-1:0]       issue_term;
    logic [LANES-1:0]       issue_first;
    logic [LANES-1:0]       issue_last;
    logic [LANES-1:0]       issue_diagonal;
    logic [LANES-1:0]       issue_wait_root;
    logic [LANES-1:0]       issue_store;
    logic [LANES-1:0]       load_valid;
    logic [3:0]             load_index;
    logic [LANES-1:0][2:0]  issue_accumulator;
    logic [LANES-1:0]       issue_column_b;
    logic [LANES-1:0][3:0]  issue_index;
    logic [LANES-1:0][3:0]  issue_store_index;
    logic [LANES-1:0][8:0]  issue_tag;
    logic [LANES-1:0]       issue_read;
    logic [LANES-1:0]       read_request;
    logic [LANES-1:0][8:0]  issue_read_address;
    logic [LANES-1:0][23:0] lane_own_operand;
    logic [LANES-1:0]       lane_init_valid;
    logic [LANES-1:0]       lane_diagonal_valid;
    logic [LANES-1:0][10:0] lane_diagonal_value;
    logic [LANES-1:0]       lane_diagonal_clamped;
    logic [LANES-1:0]       lane_result_valid;
    logic [LANES-1:0][23:0] lane_result;
    logic [LANES-1:0][8:0]  lane_result_tag;
    logic [LANES-1:0][3:0]  lane_result_index;
    logic [LANES-1:0]       lane_result_diagonal;
    logic [LANES-1:0]       lane_busy;
    logic [23:0]            broadcast;
    logic [23:0]            w_value;
    logic [1:0][23:0]       w_buffer;
    logic                   result_toggle;
    logic [23:0]            init_value;
    logic                   init_conjugate;

    // ENGINE ITEM (travels with the lane items to the operand stage)
    localparam logic [1:0] BROADCAST_BANK = 2'd1;
    localparam logic [1:0] BROADCAST_OWNER = 2'd2;

    typedef struct packed {
        logic [1:0]       broadcast_kind;
        logic [3:0]       broadcast_lane;
        logic             w_select;
        logic             init_valid;
        logic [3:0]       init_lane;
        logic             init_conjugate;
        logic             init_real;
        logic             init_from_mf;
        logic [LANES-1:0] capture_old;
        logic             capture_parity;
        logic [3:0]       root_column;
    } engine_item_t;

    engine_item_t                   engine_item;
    engine_item_t [ISSUE_DELAY-1:0] engine_delay;
    logic [ISSUE_DELAY-1:0]         engine_delay_valid;
    engine_item_t                   operand_engine_item;

    // ISSUE
    logic       issuing;
    logic       go;
    logic       sm_read;
    logic [8:0] sm_address;
    logic       mf_read;
    logic [8:0] mf_address;
    logic       set_root_pending;
    logic       set_w_wait;
    logic       set_dependency;
    logic       stall;
    logic       root_done;
    logic       root_release;
    logic [10:0] root_value;

    always_comb begin
        issue_valid = '0;
        issue_term = '0;
        issue_first = '0;
        issue_last = '0;
        issue_diagonal = '0;
        issue_wait_root = '0;
        issue_store = '0;
        load_valid = '0;
        load_index = item[3:0];
        issue_accumulator = '0;
        issue_column_b = '0;
        issue_index = '0;
        issue_store_index = '0;
        issue_tag = '0;
        issue_read = '0;
        issue_read_address = '0;
        engine_item = '0;
        sm_read = 1'b0;
        sm_address = '0;
        mf_read = 1'b0;
        mf_address = '0;
        set_root_pending = 1'b0;
        set_w_wait = 1'b0;
        set_dependency = 1'b0;
        issuing = 1'b0;
        stall = 1'b0;

        unique case (state)
            D_SETUP: begin
                issuing = 1'b1;
                stall = queue_full;
            end

            // one item of a factor step in every lane
            D_STEP,
            B_STEP: begin
                issuing = 1'b1;
                stall = queue_full
                    || (dependent && (dependency_count != 3'd0 || root_pending))
                    || column_wait
                    || (item_final && root_pending);
                if (stream) begin
                    engine_item.broadcast_kind = BROADCAST_BANK;
                    for (int l = 0; l < LANES; l++) begin
                        if (step_bank == 4'(l)) begin
                            issue_read[l] = 1'b1;
                            issue_read_address[l] = stream_address;
                        end
                    end
                end else if (item_is_b || item_is_d) begin
                    engine_item.broadcast_kind = BROADCAST_OWNER;
                end
                engine_item.broadcast_lane = step_bank;
                engine_item.root_column = step;
                for (int l = 0; l < LANES; l++) begin
                    issue_valid[l] = lane_valid[l] && (b_phase || lane_column[l] >= 6'(step));
                    issue_term[l] = item_is_b || item_is_d;
                    issue_first[l] = item == 6'd0;
                    issue_last[l] = item_final;
                    issue_diagonal[l] = !b_phase && lane_column[l] == 6'(step);
                    issue_wait_root[l] = in_slot;
                    issue_store[l] = b_phase || lane_column[l] != 6'(step);
                    issue_column_b[l] = item_is_b;
                    issue_index[l] = term_index;
                    issue_store_index[l] = step;
                    if (b_phase) begin
                        issue_tag[l] = {half, destination_pair, 7'd0} + lane_b_offset[l] + 9'(step);
                    end else begin
                        issue_tag[l] = {half, destination_pair, 7'd0} + lane_d_offset[l] + 9'(step);
                    end
                    if (item == 6'(l) && issue_valid[l]) begin
                        sm_read = 1'b1;
                        engine_item.init_valid = 1'b1;
                        engine_item.init_lane = 4'(l);
                        if (b_phase) begin
                            sm_address = 9'd256 + {1'b0, lane_column[l][3:0], 4'd0} + 9'(step);
                            engine_item.init_conjugate = 1'b1;
                        end else begin
                            sm_address = {1'b0, step, 4'd0} + 9'(lane_column[l]);
                            engine_item.init_real = lane_column[l] == 6'(step);
                        end
                    end
                end
                set_root_pending = item_final && in_slot;
                set_dependency = item_final && !in_slot;
            end

            // reciprocals of both pairs into column_b
            S_ROOTS: begin
                issuing = 1'b1;
                for (int l = 0; l < LANES; l++) begin
                    for (int s = 0; s < SLOTS; s++) begin
                        if (column_at(l, s) < 16) begin
                            for (int p = 0; p < 2; p++) begin
                                if (item == 6'(p * SLOTS + s) && 6'(column_at(l, s)) < 6'(codes)) begin
                                    load_valid[l] = 1'b1;
                                    load_index = 4'(p * SLOTS + s);
                                    issue_read[l] = 1'b1;
                                    issue_read_address[l] = {half, 1'(p), 7'd0}
                                        + 9'(d_offset(column_at(l, s)) + column_at(l, s));
                                end
                            end
                        end
                    end
                end
            end

            // y of block 21, code 0 last
            S_PROLOGUE: begin
                issuing = 1'b1;
                for (int l = 0; l < LANES; l++) begin
                    if (prologue_bank == 4'(l)) begin
                        issue_valid[l] = 1'b1;
                        issue_first[l] = 1'b1;
                        issue_last[l] = prologue_code == 4'd0;
                        issue_accumulator[l] = 3'(SLOTS + prologue_slot);
                        issue_index[l] = 4'(prologue_slot);
                        issue_tag[l] = 9'd336 + 9'(prologue_code);
                    end
                end
                mf_read = 1'b1;
                mf_address = 9'd336 + 9'(prologue_code);
                engine_item.init_valid = 1'b1;
                engine_item.init_lane = prologue_bank;
                engine_item.init_from_mf = 1'b1;
                set_w_wait = prologue_code == 4'd0;
            end

            S_GROUP: begin
                issuing = !(block == 5'd0 && step == last_code);
                stall = item == 6'd0 && w_wait != 3'd0;
                engine_item.w_select = group_toggle;
                for (int l = 0; l < LANES; l++) begin
                    for (int s = 0; s < SLOTS; s++) begin
                        if (6'(column_at(l, s)) < 6'(codes)) begin
                            if (item[2:0] < lane_m_items[l] && 3'(s) == lane_codes_up_to[l] + item[2:0]) begin
                                issue_valid[l] = 1'b1;
                                issue_term[l] = 1'b1;
                                issue_last[l] = 6'(column_at(l, s)) == 6'(step) + 6'd1;
                                issue_accumulator[l] = 3'(block[0] ? SLOTS + s : s);
                                        issue_index[l] = 4'(pair_m ? SLOTS + s : s);
                                issue_tag[l] = {block, 4'(column_at(l, s))};
                                issue_read[l] = 1'b1;
                                issue_read_address[l] = {half, pair_m, 7'd0} + 9'(d_offset(column_at(l, s))) + 9'(step);
                            end
                            if (item[2:0] >= lane_m_items[l] && item[2:0] - lane_m_items[l] == 3'(s)
                                && 3'(s) < lane_f_items[l]) begin
                                issue_valid[l] = 1'b1;
                                issue_term[l] = 1'b1;
                                issue_first[l] = step == 4'd0;
                                issue_last[l] = column_at(l, s) == 0 && step == last_code;
                                issue_accumulator[l] = 3'(block[0] ? s : SLOTS + s);
                                        issue_index[l] = 4'(SLOTS + s);
                                issue_tag[l] = {block - 5'd1, 4'(column_at(l, s))};
                                issue_read[l] = 1'b1;
                                issue_read_address[l] = {half, pair_m, 7'd0} + 9'(b_offset(column_at(l, s))) + 9'(step);
                                if (6'(column_at(l, s)) == 6'(step)) begin
                                    mf_read = 1'b1;
                                    mf_address = {block - 5'd1, step};
                                    engine_item.init_valid = 1'b1;
                                    engine_item.init_lane = 4'(l);
                                    engine_item.init_from_mf = 1'b1;
                                end
                            end
                        end
                    end
                end
                set_w_wait = |(issue_valid & issue_last);
            end

            default: begin
            end
        endcase

        // Column loads of a D slot: in its own setup for the first slot, and beside the last
        // step of the previous slot for the others, which needs no bank port.
        if (loading) begin
            for (int l = 0; l < LANES; l++) begin
                issue_read[l] = load_column_valid[l];
                if (item < 6'(codes)) begin
                    load_valid[l] = load_column_valid[l];
                    issue_read_address[l] = {half, source_pair, 7'd0} + load_b_offset[l] + 9'(item);
                end else begin
                    issue_read_address[l] = {half, source_pair, 7'd0} + load_d_offset[l] + 9'(load_column[l]);
                end
            end
            if (item == 6'(codes)) begin
                engine_item.capture_old = load_column_valid;
                engine_item.capture_parity = load_slot[0];
            end
        end

        go = issuing && !stall;
        read_request = issue_read;
        if (!go) begin
            issue_valid = '0;
            load_valid = '0;
            issue_read = '0;
            sm_read = 1'b0;
            mf_read = 1'b0;
            set_root_pending = 1'b0;
            set_w_wait = 1'b0;
            set_dependency = 1'b0;
        end
    end

    // SEQUENCE
    logic drained;
    logic next_pass;
    logic converged;
    logic final_pass;

    assign drained = !(|lane_busy) && !(|queue_count) && !root_pending && !(|engine_delay_valid) && !(|compare_valid);
    assign group_load = (state == S_PROLOGUE && prologue_code == 4'd0) || (state == S_GROUP && go && group_end);
    assign next_pass = (state == B_DRAIN && drained)
        || (b_phase && go && item_final && step == last_code && slot == last_slot && last_slot != 3'd0
            && (pass == 2'd1 || !final_pass));
    assign converged = !exceeded;
    assign final_pass = converged || pass == (rows3 ? 2'd3 : 2'd2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            substitute <= 1'b0;
            last_code <= '0;
            rows3 <= 1'b0;
            threshold <= '0;
            half <= 1'b0;
            pass <= 2'd1;
            slot <= '0;
            step <= '0;
            item <= '0;
            block <= '0;
            group_toggle <= 1'b0;
            running <= 1'b0;
            job_done <= 1'b0;
            unconverged_event <= 1'b0;
        end else begin
            job_done <= 1'b0;
            unconverged_event <= 1'b0;
            unique case (state)
                IDLE: begin
                    if (job_start) begin
                        substitute <= job_substitute;
                        last_code <= job_codes_m1;
                        rows3 <= job_rows3;
                        threshold <= job_threshold;
                        half <= job_half;
                        pass <= 2'd1;
                        slot <= '0;
                        step <= '0;
                        item <= '0;
                        block <= 5'd21;
                        group_toggle <= 1'b0;
                        running <= 1'b1;
                        state <= job_substitute ? S_ROOTS : D_STEP;
                    end
                end

                D_SETUP: begin
                    if (go) begin
                        if (item == 6'(codes)) begin
                            item <= '0;
                            state <= D_STEP;
                        end else begin
                            item <= item + 6'd1;
                        end
                    end
                end

                D_STEP,
                B_STEP: begin
                    if (go) begin
                        if (!item_final) begin
                            item <= item + 6'd1;
                        end else begin
                            item <= '0;
                            if (step != (b_phase ? last_code : slot_last_column)) begin
                                step <= step + 4'd1;
                            end else if (slot != last_slot) begin
                                slot <= slot + 3'd1;
                                step <= '0;
                            end else begin
                                slot <= '0;
                                step <= '0;
                                if (!b_phase) begin
                                    state <= B_STEP;
                                end else if (last_slot != 3'd0 && (pass == 2'd1 || !final_pass)) begin
                                    pass <= pass + 2'd1;
                                    state <= D_SETUP;
                                end else begin
                                    state <= B_DRAIN;
                                end
                            end
                        end
                    end
                end

                B_DRAIN: begin
                    if (drained) begin
                        if (pass != 2'd1 && final_pass) begin
                            unconverged_event <= !converged;
                            running <= 1'b0;
                            job_done <= 1'b1;
                            state <= IDLE;
                        end else begin
                            pass <= pass + 2'd1;
                            slot <= '0;
                            step <= '0;
                            item <= '0;
                            state <= D_SETUP;
                        end
                    end
                end

                S_ROOTS: begin
                    if (item == 6'(2 * SLOTS - 1)) begin
                        item <= '0;
                        state <= S_PROLOGUE;
                    end else begin
                        item <= item + 6'd1;
                    end
                end

                S_PROLOGUE: begin
                    if (prologue_code == 4'd0) begin
                        item <= '0;
                        step <= '0;
                        state <= S_GROUP;
                    end else begin
                        item <= item + 6'd1;
                    end
                end

                S_GROUP: begin
                    if (!issuing) begin
                        state <= S_DRAIN;
                    end else if (go) begin
                        if (!group_end) begin
                            item <= item + 6'd1;
                        end else begin
                            item <= '0;
                            group_toggle <= !group_toggle;
                            if (step == last_code) begin
                                step <= '0;
                                block <= block - 5'd1;
                            end else begin
                                step <= step + 4'd1;
                            end
                        end
                    end
                end

                S_DRAIN: begin
                    if (drained && !mf_write_enable) begin
                        running <= 1'b0;
                        job_done <= 1'b1;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // DEPENDENCIES
    // A step whose reciprocal is known scales its results a fixed time after its final item,
    // so the item that reads the previous result may issue five cycles after that final item.
    // A step inside the slot waits for the rsqrt unit instead.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dependency_count <= '0;
            root_pending <= 1'b0;
            w_wait <= '0;
        end else begin
            if (set_dependency) begin
                dependency_count <= 3'd4;
            end else if (dependency_count != 3'd0) begin
                dependency_count <= dependency_count - 3'd1;
            end
            if (set_root_pending) begin
                root_pending <= 1'b1;
            end else if (root_release) begin
                root_pending <= 1'b0;
            end
            if (set_w_wait) begin
                w_wait <= 3'd5;
            end else if (w_wait != 3'd0) begin
                w_wait <= w_wait - 3'd1;
            end
        end
    end

    // ENGINE ITEM DELAY
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_delay_valid <= '0;
        end else begin
            engine_delay_valid <= {engine_delay_valid[ISSUE_DELAY-2:0], go};
        end
    end

    always_ff @(posedge clk) begin
        engine_delay[0] <= engine_item;
        for (int stage = 1; stage < ISSUE_DELAY; stage++) begin
            engine_delay[stage] <= engine_delay[stage-1];
        end
    end

    assign operand_engine_item = engine_delay[ISSUE_DELAY-1];

    // BROADCAST AND INIT

    always_comb begin
        broadcast = '0;
        unique case (operand_engine_item.broadcast_kind)
            BROADCAST_BANK: begin
                for (int l = 0; l < LANES; l++) begin
                    if (operand_engine_item.broadcast_lane == 4'(l)) begin
                        broadcast = bank_read_data[l];
                    end
                end
            end
            BROADCAST_OWNER: begin
                for (int l = 0; l < LANES; l++) begin
                    if (operand_engine_item.broadcast_lane == 4'(l)) begin
                        broadcast = lane_own_operand[l];
                    end
                end
            end
            default: begin
            end
        endcase

        if (operand_engine_item.init_from_mf) begin
            init_value = mf_read_data;
        end else if (operand_engine_item.init_real) begin
            init_value = {12'd0, sm_read_data[11:0]};
        end else begin
            init_value = sm_read_data;
        end
        init_conjugate = operand_engine_item.init_conjugate;
        for (int l = 0; l < LANES; l++) begin
            lane_init_valid[l] = engine_delay_valid[ISSUE_DELAY-1] && operand_engine_item.init_valid
                && operand_engine_item.init_lane == 4'(l);
        end
    end

    logic        root_start;
    logic [10:0] root_input;

    // W BROADCAST
    // Registered one stage ahead of the lanes' fetch registers. A w value that is being
    // scaled in this cycle is taken from the lane, so the chain from one w to the next
    // stays at six cycles.
    engine_item_t next_operand_item;
    logic         w_arriving;
    logic [23:0]  w_arriving_value;

    assign next_operand_item = engine_delay[ISSUE_DELAY-2];

    always_comb begin
        w_arriving = 1'b0;
        w_arriving_value = '0;
        for (int l = 0; l < LANES; l++) begin
            if (substitute && lane_result_valid[l]) begin
                w_arriving = 1'b1;
                w_arriving_value = lane_result[l];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (w_arriving && result_toggle == next_operand_item.w_select) begin
            w_value <= w_arriving_value;
        end else begin
            w_value <= w_buffer[next_operand_item.w_select];
        end
    end

    // RECIPROCAL TABLE
    // The reciprocals of the factor being built, so that a step needs no read of the diagonal word.
    // The column is copied at the start, because the next diagonal may issue before this root is done.
    logic [15:0][10:0] root_table;
    logic [3:0]        issue_root_column;
    logic [3:0]        root_column;

    always_ff @(posedge clk) begin
        if (set_root_pending) begin
            issue_root_column <= step;
        end
        if (root_start) begin
            root_column <= issue_root_column;
        end
        if (root_done) begin
            root_table[root_column] <= root_value;
        end
    end

    // RECIPROCAL SQUARE ROOT
    logic        root_clock;
    logic        root_enable;

    always_comb begin
        root_start = |lane_diagonal_valid;
        root_input = '0;
        for (int l = 0; l < LANES; l++) begin
            if (lane_diagonal_valid[l]) begin
                root_input = lane_diagonal_value[l];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_enable <= 1'b0;
            clamp_event <= 1'b0;
        end else begin
            root_enable <= (accept && !job_substitute) || (running && !substitute && !job_done);
            clamp_event <= |(lane_diagonal_valid & lane_diagonal_clamped);
        end
    end

    mud_clock_gate u_root_clock_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (root_clock)
    );

    mud_rsqrt u_rsqrt (
        .clk       (root_clock),
        .rst_n     (rst_n),
        .start     (root_start),
        .value     (root_input),
        .release_early (root_release),
        .done      (root_done),
        .root      (root_value)
    );

    // MAC LANES
    logic lane_clock;
    logic lane_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_enable <= 1'b0;
        end else begin
            lane_enable <= accept || (running && !job_done);
        end
    end

    mud_clock_gate u_lane_clock_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clock)
    );

    for (genvar l = 0; l < LANES; l++) begin : gen_lane
        mud_mac_lane #(
            .ISSUE_DELAY (ISSUE_DELAY)
        ) u_lane (
            .clk               (lane_clock),
            .rst_n             (rst_n),
            .substitute        (substitute),
            .issue_valid       (issue_valid[l]),
            .issue_term        (issue_term[l]),
            .issue_first       (issue_first[l]),
            .issue_last        (issue_last[l]),
            .issue_diagonal    (issue_diagonal[l]),
            .issue_wait_root   (issue_wait_root[l]),
            .issue_store       (issue_store[l]),
            .issue_accumulator (issue_accumulator[l]),
            .issue_column_b    (issue_column_b[l]),
            .issue_index       (issue_index[l]),
            .issue_store_index (issue_store_index[l]),
            .issue_tag         (issue_tag[l]),
            .load_valid        (load_valid[l]),
            .load_index        (load_index),
            .bank_data         (bank_read_data[l]),
            .broadcast         (broadcast),
            .w_value           (w_value),
            .item_root         (root_table[operand_engine_item.root_column]),
            .init_valid        (lane_init_valid[l]),
            .init_conjugate    (init_conjugate),
            .init_value        (init_value),
            .own_operand       (lane_own_operand[l]),
            .diagonal_valid    (lane_diagonal_valid[l]),
            .diagonal_value    (lane_diagonal_value[l]),
            .diagonal_clamped  (lane_diagonal_clamped[l]),
            .root_valid        (root_done),
            .root              (root_value),
            .result_valid      (lane_result_valid[l]),
            .result            (lane_result[l]),
            .result_tag        (lane_result_tag[l]),
            .result_index      (lane_result_index[l]),
            .result_diagonal   (lane_result_diagonal[l]),
            .busy              (lane_busy[l])
        );
    end

    // CONVERGENCE
    // The old diagonal of each lane's column is kept per slot parity, because the last
    // diagonal of a slot is scaled after the next slot has read its own. The new diagonal
    // is registered before it is compared.
    logic [LANES-1:0][1:0][11:0] old_diagonal;
    logic [LANES-1:0][11:0]      compare_value;
    logic [LANES-1:0]            compare_parity;
    logic [LANES-1:0]            change_exceeds;

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (engine_delay_valid[ISSUE_DELAY-1] && operand_engine_item.capture_old[l]) begin
                old_diagonal[l][operand_engine_item.capture_parity] <= bank_read_data[l][11:0];
            end
            compare_value[l] <= lane_result[l][11:0];
            compare_parity[l] <= 1'b0;
            for (int c = 0; c < 16; c++) begin
                if (lane_result_index[l] == 4'(c)) begin
                    compare_parity[l] <= 1'((c / LANES) % 2);
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_valid <= '0;
        end else begin
            compare_valid <= lane_result_valid & lane_result_diagonal & {LANES{!substitute && pass != 2'd1}};
        end
    end

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            logic signed [12:0] difference;
            logic signed [12:0] limit;
            difference = 13'(signed'(compare_value[l])) - 13'(signed'(old_diagonal[l][compare_parity[l]]));
            limit = signed'({5'd0, threshold});
            change_exceeds[l] = difference > limit || difference < -limit;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exceeded <= 1'b0;
        end else if (state == IDLE || next_pass) begin
            exceeded <= 1'b0;
        end else if (|(compare_valid & change_exceeds)) begin
            exceeded <= 1'b1;
        end
    end

    // WRITE QUEUES AND BANK PORTS
    // A queued write takes the port in any cycle the issue logic does not ask for it, so
    // that the queue does not wait for the stall decision. A full queue, or a step waiting
    // for a column still in a queue, stops the issue, so then every queue may take the port.
    // Otherwise a streaming lane could lock up behind its own write.
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            queue_push[l] = lane_result_valid[l] && !substitute;
            queue_pop[l] = queue_count[l] != 3'd0 && (!read_request[l] || queue_full || column_wait);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= '0;
            column_done <= '0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                queue_count[l] <= queue_count[l] + 3'(queue_push[l]) - 3'(queue_pop[l]);
                if (queue_pop[l] && queue_out[l].diagonal) begin
                    column_done[queue_out[l].column] <= 1'b1;
                end
            end
            if (state == IDLE || next_pass) begin
                column_done <= '0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= '0;
            queue_tail <= '0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                if (queue_push[l]) begin
                    queue_tail[l] <= queue_tail[l] == 3'(FIFO_DEPTH - 1) ? 3'd0 : queue_tail[l] + 3'd1;
                end
                if (queue_pop[l]) begin
                    queue_head[l] <= queue_head[l] == 3'(FIFO_DEPTH - 1) ? 3'd0 : queue_head[l] + 3'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (queue_push[l]) begin
                queue[l][queue_tail[l]] <= '{diagonal: lane_result_diagonal[l], column: lane_result_index[l],
                    address: lane_result_tag[l], data: lane_result[l]};
            end
        end
    end

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            queue_out[l] = queue[l][queue_head[l]];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= '0;
            bank_write <= '0;
            sm_read_enable <= 1'b0;
            mf_read_enable <= 1'b0;
        end else begin
            bank_enable <= issue_read | queue_pop;
            bank_write <= queue_pop;
            sm_read_enable <= sm_read;
            mf_read_enable <= mf_read;
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            bank_address[l] <= issue_read[l] ? issue_read_address[l] : queue_out[l].address;
            bank_write_data[l] <= queue_out[l].data;
        end
        sm_read_address <= sm_address;
        mf_read_address <= mf_address;
    end

    // W RESULTS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mf_write_enable <= 1'b0;
            result_toggle <= 1'b0;
        end else begin
            mf_write_enable <= substitute && |lane_result_valid;
            if (state == IDLE) begin
                result_toggle <= 1'b0;
            end else if (substitute && |lane_result_valid) begin
                result_toggle <= !result_toggle;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (substitute && lane_result_valid[l]) begin
                mf_write_address <= lane_result_tag[l];
                mf_write_data <= lane_result[l];
            end
        end
        if (w_arriving) begin
            w_buffer[result_toggle] <= w_arriving_value;
        end
    end

    // CHECKS
    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (rst_n && bank_write[l]) begin
                assert (bank_address[l][8] == half);
            end
        end
    end

endmodule
