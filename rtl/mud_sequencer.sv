// Sequencer that pairs carrier-slots with their fields and orders the engine and K-best jobs.
module mud_sequencer (
    input  logic             clk,
    input  logic             rst_n,

    // CARRIER-SLOTS
    input  logic             slot_valid,
    input  logic [3:0]       slot_carrier,
    input  logic [7:0]       slot_number,
    input  logic [3:0]       slot_codes_m1,
    input  logic             slot_block_rows,
    input  logic [7:0]       slot_threshold,
    input  logic [7:0]       slot_llr_scale,
    input  logic [6:0]       slot_llr_clip,
    output logic             slot_release,

    // FIELDS
    input  logic             field_valid,
    input  logic             field_buffer,
    input  logic [3:0]       field_carrier,
    input  logic [7:0]       field_slot,
    input  logic             field_index,
    input  logic [3:0]       field_codes_m1,
    input  logic             field_count_ok,
    output logic             field_take,
    output logic             field_drop,
    input  logic             next_valid,
    input  logic [7:0]       next_slot,
    output logic             next_drop,
    output logic [1:0]       buffer_release,

    // SLOT BEING PAIRED
    output logic             current_valid,
    output logic [3:0]       current_carrier,
    output logic [7:0]       current_slot,
    output logic [3:0]       current_codes_m1,

    // ENGINE JOBS
    output logic             engine_job_start,
    input  logic             engine_job_ready,
    output logic             engine_job_substitute,
    output logic [3:0]       engine_job_codes_m1,
    output logic             engine_job_rows3,
    output logic [7:0]       engine_job_threshold,
    output logic             engine_job_half,
    input  logic             engine_job_done,
    input  logic             clamp_event,
    input  logic             unconverged_event,

    // K-BEST JOBS
    output logic             kbest_job_start,
    input  logic             kbest_job_ready,
    output logic [3:0]       kbest_job_codes_m1,
    output logic             kbest_job_half,
    output logic [3:0]       kbest_job_carrier,
    output logic             kbest_job_field,
    output logic [7:0]       kbest_job_llr_scale,
    output logic [6:0]       kbest_job_llr_clip,
    input  logic             kbest_job_done,

    // FIELD BUFFER OWNERS
    output logic             substitute_active,
    output logic             substitute_buffer,
    output logic             detect_active,
    output logic             detect_buffer,

    // STATUS
    input  logic             corr_error_event,
    input  logic             mf_error_event,
    output logic [5:0][7:0]  status
);

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_FACTOR,
        STATE_PAIR,
        STATE_SUBSTITUTE,
        STATE_FINISH
    } state_t;

    state_t state;

    // SLOT BEING PAIRED
    logic       current_block_rows;
    logic [7:0] current_threshold;
    logic [7:0] current_llr_scale;
    logic [6:0] current_llr_clip;
    logic       current_half;
    logic [1:0] field_done;
    logic       substitute_field;

    // K-BEST QUEUE
    // At most two fields are substituted and not yet detected, one per field buffer.
    logic [1:0]      queue_valid;
    logic            queue_head;
    logic [1:0]      queue_buffer;
    logic [1:0]      queue_half;
    logic [1:0][3:0] queue_carrier;
    logic [1:0]      queue_field;
    logic [1:0][3:0] queue_codes_m1;
    logic [1:0][7:0] queue_llr_scale;
    logic [1:0][6:0] queue_llr_clip;
    logic            queue_tail;
    logic            detect_half;

    assign queue_tail = queue_valid[queue_head] ? !queue_head : queue_head;

    // HALF OWNERSHIP
    // A new slot starts only after the last one is finished, so a half is busy only while a K-best job of it
    // is queued or running.
    logic [1:0] half_busy;

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            half_busy[h] = (detect_active && detect_half == h[0])
                || (queue_valid[0] && queue_half[0] == h[0])
                || (queue_valid[1] && queue_half[1] == h[0]);
        end
    end

    // PAIRING DECISION
    // Slot numbers count modulo 256, so a field up to 127 carrier-slots ahead of the slot reads as newer. A newer
    // field finishes the slot only once the field behind it is known, because a field never follows one of a later
    // slot unless the earlier one is broken.
    logic [7:0] difference;
    logic       same_slot;
    logic       older_field;
    logic       newer_field;
    logic [7:0] next_difference;
    logic       next_same;
    logic       next_older;
    logic       same_carrier;
    logic       right_count;
    logic       pairing;
    logic       slot_start;
    logic       slot_over;
    logic       count_error;
    logic       substitution_done;
    logic       lost_slot;

    assign difference = field_slot - current_slot;
    assign same_slot = difference == 8'd0;
    assign older_field = difference[7];
    assign newer_field = !same_slot && !older_field;
    assign next_difference = next_slot - current_slot;
    assign next_same = next_difference == 8'd0;
    assign next_older = next_difference[7];
    assign same_carrier = field_carrier == current_carrier;
    assign right_count = field_count_ok && field_codes_m1 == current_codes_m1;
    assign pairing = state == STATE_PAIR && field_valid;

    assign field_take = pairing && same_slot && same_carrier && right_count && !field_done[field_index];
    assign field_drop = pairing && (older_field || (same_slot && !field_take) || (newer_field && next_valid && next_same));
    assign next_drop = pairing && newer_field && next_valid && next_older;
    assign slot_over = pairing && newer_field && next_valid && !next_same && !next_older;
    assign count_error = field_drop && same_slot && same_carrier && !right_count;

    assign slot_start = state == STATE_IDLE && slot_valid && !half_busy[!current_half];
    assign slot_release = state == STATE_FACTOR && !engine_job_start && engine_job_done;
    assign substitution_done = state == STATE_SUBSTITUTE && !engine_job_start && engine_job_done;
    assign lost_slot = state == STATE_FINISH && field_done == 2'b00;

    // ENGINE SIDE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            current_half <= 1'b1;
            field_done <= 2'b00;
            engine_job_start <= 1'b0;
            engine_job_substitute <= 1'b0;
            substitute_active <= 1'b0;
        end else begin
            if (engine_job_start && engine_job_ready) begin
                engine_job_start <= 1'b0;
            end

            case (state)
                STATE_IDLE: begin
                    if (slot_start) begin
                        current_half <= !current_half;
                        field_done <= 2'b00;
                        engine_job_start <= 1'b1;
                        engine_job_substitute <= 1'b0;
                        state <= STATE_FACTOR;
                    end
                end
                STATE_FACTOR: begin
                    if (slot_release) begin
                        state <= STATE_PAIR;
                    end
                end
                STATE_PAIR: begin
                    if (field_take) begin
                        field_done[field_index] <= 1'b1;
                        engine_job_start <= 1'b1;
                        engine_job_substitute <= 1'b1;
                        substitute_active <= 1'b1;
                        state <= STATE_SUBSTITUTE;
                    end else if (slot_over) begin
                        state <= STATE_FINISH;
                    end
                end
                STATE_SUBSTITUTE: begin
                    if (substitution_done && &field_done) begin
                        substitute_active <= 1'b0;
                        state <= STATE_FINISH;
                    end else if (substitution_done) begin
                        substitute_active <= 1'b0;
                        state <= STATE_PAIR;
                    end
                end
                STATE_FINISH: begin
                    state <= STATE_IDLE;
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (slot_start) begin
            current_carrier <= slot_carrier;
            current_slot <= slot_number;
            current_codes_m1 <= slot_codes_m1;
            current_block_rows <= slot_block_rows;
            current_threshold <= slot_threshold;
            current_llr_scale <= slot_llr_scale;
            current_llr_clip <= slot_llr_clip;
        end
        if (field_take) begin
            substitute_buffer <= field_buffer;
            substitute_field <= field_index;
        end
    end

    assign current_valid = state != STATE_IDLE;
    assign engine_job_codes_m1 = current_codes_m1;
    assign engine_job_rows3 = current_block_rows;
    assign engine_job_threshold = current_threshold;
    assign engine_job_half = current_half;

    // K-BEST SIDE
    logic kbest_accept;

    assign kbest_accept = kbest_job_start && kbest_job_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= 2'b00;
            queue_head <= 1'b0;
            kbest_job_start <= 1'b0;
            detect_active <= 1'b0;
        end else begin
            if (kbest_accept) begin
                kbest_job_start <= 1'b0;
                detect_active <= 1'b1;
                queue_valid[queue_head] <= 1'b0;
                queue_head <= !queue_head;
            end else if (!kbest_job_start && !detect_active && queue_valid[queue_head]) begin
                kbest_job_start <= 1'b1;
            end

            if (kbest_job_done) begin
                detect_active <= 1'b0;
            end

            if (substitution_done) begin
                queue_valid[queue_tail] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (kbest_accept) begin
            detect_buffer <= queue_buffer[queue_head];
            detect_half <= queue_half[queue_head];
        end
        if (substitution_done) begin
            queue_buffer[queue_tail] <= substitute_buffer;
            queue_half[queue_tail] <= current_half;
            queue_carrier[queue_tail] <= current_carrier;
            queue_field[queue_tail] <= substitute_field;
            queue_codes_m1[queue_tail] <= current_codes_m1;
            queue_llr_scale[queue_tail] <= current_llr_scale;
            queue_llr_clip[queue_tail] <= current_llr_clip;
        end
    end

    assign kbest_job_codes_m1 = queue_codes_m1[queue_head];
    assign kbest_job_half = queue_half[queue_head];
    assign kbest_job_carrier = queue_carrier[queue_head];
    assign kbest_job_field = queue_field[queue_head];
    assign kbest_job_llr_scale = queue_llr_scale[queue_head];
    assign kbest_job_llr_clip = queue_llr_clip[queue_head];

    assign buffer_release[0] = kbest_job_done && detect_active && !detect_buffer;
    assign buffer_release[1] = kbest_job_done && detect_active && detect_buffer;

    // STATUS COUNTERS
    mud_status_counter u_corr_errors (
        .clk    (clk),
        .rst_n  (rst_n),
        .events ({1'b0, corr_error_event}),
        .count  (status[0])
    );

    mud_status_counter u_mf_errors (
        .clk    (clk),
        .rst_n  (rst_n),
        .events ({count_error, mf_error_event}),
        .count  (status[1])
    );

    mud_status_counter u_lost_slots (
        .clk    (clk),
        .rst_n  (rst_n),
        .events ({1'b0, lost_slot}),
        .count  (status[2])
    );

    mud_status_counter u_lost_fields (
        .clk    (clk),
        .rst_n  (rst_n),
        .events ({1'b0, field_drop || next_drop}),
        .count  (status[3])
    );

    mud_status_counter u_clamps (
        .clk    (clk),
        .rst_n  (rst_n),
        .events ({1'b0, clamp_event}),
        .count  (status[4])
    );

    mud_status_counter u_unconverged (
        .clk    (clk),
        .rst_n  (rst_n),
        .events ({1'b0, unconverged_event}),
        .count  (status[5])
    );

endmodule
