`timescale 1ns/1ps

module mud_tb;

    // CASES
    localparam int FILE_CASES = 14;
    localparam int CASES = 16;
    localparam int K16_CONV = 0;
    localparam int K16_CONV3 = 1;
    localparam int K16_SLOW = 2;
    localparam int K16_ROWS2 = 3;
    localparam int K16_CLAMP = 4;
    localparam int K16_SCALE64 = 5;
    localparam int K15 = 6;
    localparam int K8 = 7;
    localparam int K2 = 8;
    localparam int K1 = 9;
    localparam int K16_SPREAD = 10;
    localparam int K13_BURST = 11;
    localparam int K12_SCALE0 = 12;
    localparam int K12_CLIP0 = 13;
    localparam int K1_ZERO = 14;
    localparam int K1_UNCONVERGED = 15;

    localparam int CASE_LINES = 1024;
    localparam int CORR_LINE = 16;
    localparam int MF_LINE = 256;
    localparam int MF_FIELD_LINES = 176;
    localparam int SOFT_LINE = 640;
    localparam int SOFT_FIELD_LINES = 88;

    // REGISTERS
    localparam logic [6:0] REG_BLOCK_ROWS = 7'h10;
    localparam logic [6:0] REG_THRESHOLD = 7'h11;
    localparam logic [6:0] REG_LLR_SCALE = 7'h12;
    localparam logic [6:0] REG_LLR_CLIP = 7'h13;
    localparam logic [6:0] REG_APPLY = 7'h14;
    localparam logic [6:0] REG_STATUS = 7'h18;

    localparam int CORR_ERRORS = 0;
    localparam int MF_ERRORS = 1;
    localparam int LOST_SLOTS = 2;
    localparam int LOST_FIELDS = 3;
    localparam int CLAMPS = 4;
    localparam int UNCONVERGED = 5;

    // STREAM FAULTS
    localparam int NO_FAULT = 0;
    localparam int EARLY_LAST = 1;
    localparam int MISSING_LAST = 2;
    localparam int SPURIOUS_LAST = 3;
    localparam int CARRIER_CHANGE = 4;
    localparam int SLOT_CHANGE = 5;
    localparam int FIELD_CHANGE = 6;
    localparam int LATE_LAST = 7;
    localparam int SHORT_CHANGE = 8;

    localparam int MAX_ITEMS = 2048;

    // SLOT NUMBERS
    localparam int SLOT_BITS = 8;
    localparam int SLOT_COUNT = 1 << SLOT_BITS;

    // PORTS
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_clk = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        corr_valid = 1'b0;
    logic [47:0] corr_data = '0;
    logic        corr_last = 1'b0;
    logic [3:0]  corr_carrier = '0;
    logic [SLOT_BITS-1:0] corr_slot = '0;
    logic        corr_ready;
    logic        mf_valid = 1'b0;
    logic [47:0] mf_data = '0;
    logic        mf_last = 1'b0;
    logic [3:0]  mf_carrier = '0;
    logic [SLOT_BITS-1:0] mf_slot = '0;
    logic        mf_field = 1'b0;
    logic        mf_ready;
    logic        soft_valid;
    logic [63:0] soft_data;
    logic        soft_last;
    logic [3:0]  soft_carrier;
    logic        soft_field;
    logic        soft_ready = 1'b0;
    logic [7:0]  ring_in_data = '0;
    logic        ring_in_frame = 1'b0;
    logic [7:0]  ring_out_data;
    logic        ring_out_frame;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [8:0]  scan_in = '0;
    logic [8:0]  scan_out;

    mud dut (.*);

    // RUN CONTROL
    string  test_name = "workload";
    int     seed = 1;
    real    period_ns = 12.207;
    real    drive_delay;
    real    ring_offset;
    int     error_count = 0;
    longint cycle = 0;
    longint last_progress = 0;

    // The simulator may stop at the first $error, so the verdict is printed ahead of it.
    function automatic void fail(string message);
        error_count++;
        $display("BENCH FAIL at cycle %0d", cycle);
        $error("t=%0t cycle %0d: %s", $time, cycle, message);
        if (error_count >= 20) begin
            $display("BENCH FAIL (%0d errors)", error_count);
            $finish;
        end
    endfunction

    // CASE DATA
    logic [63:0] case_mem [CASES][CASE_LINES];
    logic [63:0] load_buffer [CASE_LINES];
    int          data_class [CASES];

    function automatic string case_name(int c);
        case (c)
            K16_CONV:    return "k16_conv";
            K16_CONV3:   return "k16_conv3";
            K16_SLOW:    return "k16_slow";
            K16_ROWS2:   return "k16_rows2";
            K16_CLAMP:   return "k16_clamp";
            K16_SCALE64: return "k16_scale64";
            K15:         return "k15";
            K8:          return "k8";
            K2:          return "k2";
            K1:          return "k1";
            K16_SPREAD:  return "k16_spread";
            K13_BURST:   return "k13_burst";
            K12_SCALE0:  return "k12_scale0";
            K12_CLIP0:   return "k12_clip0";
            K1_ZERO:     return "k1_zero";
            default:     return "k1_unconverged";
        endcase
    endfunction

    function automatic int case_info(int c, int line);
        return int'(case_mem[c][line][31:0]);
    endfunction

    function automatic int case_k(int c);
        return case_info(c, 0);
    endfunction

    function automatic int corr_beats_for(int k);
        return (k * (k + 1) / 2 + k * k + 1) / 2;
    endfunction

    function automatic int soft_beats_for(int k);
        return (22 * k + 3) / 4;
    endfunction

    task automatic load_cases();
        for (int c = 0; c < FILE_CASES; c++) begin
            string path;
            int k;
            path = {"tests/cases/", case_name(c), ".hex"};
            for (int n = 0; n < CASE_LINES; n++)
                load_buffer[n] = 'x;
            $readmemh(path, load_buffer);
            for (int n = 0; n < CASE_LINES; n++)
                case_mem[c][n] = load_buffer[n];
            k = case_k(c);
            if ($isunknown(load_buffer[CASE_LINES - 1]) || k < 1 || k > 16
                || case_info(c, 5) != corr_beats_for(k) || case_info(c, 6) != 11 * k
                || case_info(c, 7) != soft_beats_for(k))
                fail($sformatf("case file %s is missing or malformed", path));
        end

        // Two one-code slots that only feed the status counters and are never detected. A zero R0
        // clamps the diagonal of D_1 and D_2 (2 clamps), and R1 = 0.5 with threshold 0 leaves a
        // factor unconverged at two block rows.
        for (int c = K1_ZERO; c <= K1_UNCONVERGED; c++)
            for (int n = 0; n < CASE_LINES; n++)
                case_mem[c][n] = 64'd0;
        case_mem[K1_ZERO][0] = 1;
        case_mem[K1_ZERO][1] = 1;
        case_mem[K1_ZERO][2] = 2;
        case_mem[K1_ZERO][3] = 32;
        case_mem[K1_ZERO][4] = 127;
        case_mem[K1_ZERO][5] = 1;
        case_mem[K1_ZERO][8] = 2;
        case_mem[K1_UNCONVERGED][0] = 1;
        case_mem[K1_UNCONVERGED][3] = 32;
        case_mem[K1_UNCONVERGED][4] = 127;
        case_mem[K1_UNCONVERGED][5] = 1;
        case_mem[K1_UNCONVERGED][9] = 1;
        case_mem[K1_UNCONVERGED][CORR_LINE] = {16'd0, 12'd0, 12'd512, 12'd0, 12'd1024};

        // cases with the same input beats share a data class
        for (int c = 0; c < CASES; c++) begin
            data_class[c] = c;
            for (int other = 0; other < c; other++) begin
                bit same = 1'b1;
                for (int n = CORR_LINE; n < SOFT_LINE; n++)
                    if (case_mem[c][n] !== case_mem[other][n])
                        same = 1'b0;
                if (same && data_class[c] == c)
                    data_class[c] = data_class[other];
            end
        end
    endtask

    // REGISTER MODEL
    logic [7:0] master [128];
    bit         master_known [128];
    logic [7:0] shadow [32];

    function automatic logic [7:0] register_mask(logic [6:0] address);
        if (address < 7'h10)
            return 8'h0f;
        case (address)
            REG_BLOCK_ROWS: return 8'h01;
            REG_THRESHOLD:  return 8'hff;
            REG_LLR_SCALE:  return 8'hff;
            REG_LLR_CLIP:   return 8'h7f;
            default:        return 8'h00;
        endcase
    endfunction

    function automatic logic [7:0] register_default(logic [6:0] address);
        if (address < 7'h10)
            return 8'd15;
        case (address)
            REG_BLOCK_ROWS: return 8'd1;
            REG_THRESHOLD:  return 8'd2;
            REG_LLR_SCALE:  return 8'd32;
            REG_LLR_CLIP:   return 8'd127;
            default:        return 8'd0;
        endcase
    endfunction

    // Reads of apply and of the status copies depend on the core, so they are captured rather than compared.
    function automatic bit register_captured(logic [6:0] address);
        return address == REG_APPLY || (address >= REG_STATUS && address < REG_STATUS + 6);
    endfunction

    function automatic void master_defaults();
        for (int a = 0; a < 128; a++) begin
            master[a] = register_default(7'(a));
            master_known[a] = 1'b1;
        end
    endfunction

    function automatic void shadow_from_master();
        for (int a = 0; a < 32; a++)
            shadow[a] = master[a];
    endfunction

    // STREAM ITEMS
    typedef struct {
        int case_id;
        int data_field;
        int carrier;
        int slot;
        int field;
        int fault;
        int position;
        int extra;
    } item_t;

    item_t  corr_items [$];
    item_t  mf_items [$];
    int     corr_pending [$];
    int     mf_pending [$];
    bit     corr_busy = 1'b0;
    bit     mf_busy = 1'b0;
    bit     corr_abort = 1'b0;
    bit     mf_abort = 1'b0;
    int     gap_percent = 0;
    int     corr_meta_item = -1;
    int     corr_meta_index = 0;
    int     mf_meta_item = -1;
    int     mf_meta_index = 0;
    bit     corr_taken = 1'b0;
    bit     mf_taken = 1'b0;
    longint corr_done_cycle [MAX_ITEMS];
    longint slot_first_soft [MAX_ITEMS];
    longint slot_last_soft [MAX_ITEMS];
    int     slot_outcome [MAX_ITEMS];
    int     next_slot = 0;
    longint corr_start [MAX_ITEMS];
    longint mf_start [MAX_ITEMS];

    function automatic int corr_item_length(int id);
        if (corr_items[id].fault == EARLY_LAST)
            return corr_items[id].position + 1;
        return case_info(corr_items[id].case_id, 5);
    endfunction

    function automatic void corr_beat(input int id, input int index, output logic [47:0] data,
                                      output logic last, output logic [3:0] carrier,
                                      output logic [SLOT_BITS-1:0] slot);
        item_t item;
        int length;
        item = corr_items[id];
        length = case_info(item.case_id, 5);
        data = case_mem[item.case_id][CORR_LINE + index][47:0];
        last = index == length - 1;
        carrier = 4'(item.carrier);
        slot = SLOT_BITS'(item.slot);
        case (item.fault)
            EARLY_LAST:     last = index == item.position;
            MISSING_LAST:   last = 1'b0;
            SPURIOUS_LAST:  last = last || index == item.position;
            CARRIER_CHANGE: if (index >= item.position) carrier = 4'(item.carrier + 1);
            SLOT_CHANGE:    if (index >= item.position) slot = SLOT_BITS'(item.slot + 5);
            default: ;
        endcase
    endfunction

    function automatic int mf_item_length(int id);
        int length;
        length = case_info(mf_items[id].case_id, 6);
        if (mf_items[id].fault == EARLY_LAST)
            return mf_items[id].position + 1;
        if (mf_items[id].fault == LATE_LAST)
            return length + mf_items[id].extra;
        if (mf_items[id].fault == SHORT_CHANGE)
            return 2;
        return length;
    endfunction

    function automatic void mf_beat(input int id, input int index, output logic [47:0] data, output logic last,
                                    output logic [3:0] carrier, output logic [SLOT_BITS-1:0] slot, output logic field);
        item_t item;
        int length;
        int line;
        item = mf_items[id];
        length = mf_item_length(id);
        line = MF_LINE + MF_FIELD_LINES * item.data_field + index;
        data = case_mem[item.case_id][line < SOFT_LINE ? line : SOFT_LINE - 1][47:0];
        last = index == length - 1;
        carrier = 4'(item.carrier);
        slot = SLOT_BITS'(item.slot);
        field = item.field[0];
        case (item.fault)
            MISSING_LAST:   last = 1'b0;
            SPURIOUS_LAST:  last = last || index == item.position;
            CARRIER_CHANGE: if (index >= item.position) carrier = 4'(item.carrier + 3);
            SLOT_CHANGE:    if (index >= item.position) slot = SLOT_BITS'(item.slot + 1);
            FIELD_CHANGE:   if (index >= item.position) field = !field;
            SHORT_CHANGE:   if (index == 1) carrier = 4'(item.carrier + 3);
            default: ;
        endcase
    endfunction

    function automatic int add_corr(int case_id, int carrier, int slot, int fault = NO_FAULT, int position = 0);
        item_t item;
        item = '{case_id, 0, carrier, slot, 0, fault, position, 0};
        corr_items.push_back(item);
        corr_pending.push_back(corr_items.size() - 1);
        return corr_items.size() - 1;
    endfunction

    function automatic void add_field(int case_id, int data_field, int carrier, int slot, int field,
                                      int fault = NO_FAULT, int position = 0, int extra = 0);
        item_t item;
        item = '{case_id, data_field, carrier, slot, field, fault, position, extra};
        mf_items.push_back(item);
        mf_pending.push_back(mf_items.size() - 1);
    endfunction

    function automatic int take_slot();
        int slot;
        slot = next_slot;
        next_slot = (next_slot + 1) % SLOT_COUNT;
        return slot;
    endfunction

    // one carrier-slot on both streams, returns the corr item
    function automatic int add_slot(int case_id, int carrier, int corr_fault = NO_FAULT, int corr_position = 0);
        int slot;
        int id;
        slot = take_slot();
        id = add_corr(case_id, carrier, slot, corr_fault, corr_position);
        add_field(case_id, 0, carrier, slot, 0);
        add_field(case_id, 1, carrier, slot, 1);
        return id;
    endfunction

    // CLOCKS
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($urandom(seed));
        drive_delay = period_ns * 0.2;
        // odd phase so that the two clocks never line up in a repeating pattern
        ring_offset = 3.3 + 1.7 * ($urandom % 23);
    end

    initial begin
        #(0.01);
        forever begin
            #(period_ns / 2.0);
            clk = !clk;
        end
    end

    initial begin
        #(0.01);
        #(ring_offset);
        forever begin
            #25.0;
            ring_clk = !ring_clk;
        end
    end

    // STREAM DRIVERS
    // Inputs change a fifth of a period after the rising edge and every check samples on the falling edge.
    task automatic corr_driver();
        @(posedge clk);
        #(drive_delay);
        forever begin
            if (corr_abort || corr_pending.size() == 0) begin
                corr_abort = 1'b0;
                corr_valid = 1'b0;
                corr_busy = 1'b0;
                @(posedge clk);
                #(drive_delay);
            end else begin
                int id;
                int length;
                id = corr_pending.pop_front();
                corr_busy = 1'b1;
                length = corr_item_length(id);
                while (id < MAX_ITEMS && cycle < corr_start[id] && !corr_abort) begin
                    @(posedge clk);
                    #(drive_delay);
                end
                for (int n = 0; n < length && !corr_abort; n++) begin
                    if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
                        corr_valid = 1'b0;
                        repeat ($urandom_range(1, 5)) begin
                            @(posedge clk);
                            #(drive_delay);
                        end
                    end
                    corr_beat(id, n, corr_data, corr_last, corr_carrier, corr_slot);
                    corr_meta_item = id;
                    corr_meta_index = n;
                    corr_valid = 1'b1;
                    do begin
                        @(posedge clk);
                        #(drive_delay);
                    end while (!corr_taken && !corr_abort);
                end
                corr_valid = 1'b0;
                corr_meta_item = -1;
                if (id < MAX_ITEMS)
                    corr_done_cycle[id] = cycle;
            end
        end
    endtask

    task automatic mf_driver();
        @(posedge clk);
        #(drive_delay);
        forever begin
            if (mf_abort || mf_pending.size() == 0) begin
                mf_abort = 1'b0;
                mf_valid = 1'b0;
                mf_busy = 1'b0;
                @(posedge clk);
                #(drive_delay);
            end else begin
                int id;
                int length;
                id = mf_pending.pop_front();
                mf_busy = 1'b1;
                length = mf_item_length(id);
                while (id < MAX_ITEMS && cycle < mf_start[id] && !mf_abort) begin
                    @(posedge clk);
                    #(drive_delay);
                end
                for (int n = 0; n < length && !mf_abort; n++) begin
                    if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
                        mf_valid = 1'b0;
                        repeat ($urandom_range(1, 5)) begin
                            @(posedge clk);
                            #(drive_delay);
                        end
                    end
                    mf_beat(id, n, mf_data, mf_last, mf_carrier, mf_slot, mf_field);
                    mf_meta_item = id;
                    mf_meta_index = n;
                    mf_valid = 1'b1;
                    do begin
                        @(posedge clk);
                        #(drive_delay);
                    end while (!mf_taken && !mf_abort);
                end
                mf_valid = 1'b0;
                mf_meta_item = -1;
            end
        end
    endtask

    int soft_ready_percent = 100;
    int soft_stall = 0;

    task automatic soft_ready_driver();
        forever begin
            @(posedge clk);
            #(drive_delay);
            if (soft_ready_percent >= 100) begin
                soft_ready = 1'b1;
            end else if (soft_stall > 0) begin
                soft_stall--;
                soft_ready = 1'b0;
            end else begin
                // now and then a long stall, so that the output queue fills
                if ($urandom_range(999) < 3)
                    soft_stall = $urandom_range(100, 400);
                soft_ready = $urandom_range(99) < soft_ready_percent;
            end
        end
    endtask

    // RECEIVER, PAIRING AND OUTPUT MODEL
    typedef struct {
        int item;
        int case_id;
        int carrier;
        int slot;
        int k;
        int rows3;
        int threshold;
        int scale;
        int clip;
        int alt_clip;
        bit whole;
    } slot_t;

    typedef struct {
        int item;
        int case_id;
        int data_field;
        int carrier;
        int slot;
        int field;
        int count;
        bit whole;
    } field_t;

    typedef struct {
        int slot_item;
        int case_id;
        int data_field;
        int k;
        int beats;
        int carrier;
        int field;
        int clip;
        int alt_clip;
    } expect_t;

    slot_t   model_slots [$];
    field_t  model_fields [$];
    expect_t expected [$];
    int      model_count [6];
    bit      counts_known = 1'b1;
    int      shadow_alt_clip = -1;

    localparam int IDLE = 0;
    localparam int RECEIVING = 1;
    localparam int DISCARDING = 2;

    // corr receiver
    int      corr_state = IDLE;
    int      corr_count = 0;
    int      corr_length = 0;
    slot_t   corr_current;

    // mf receiver
    int      mf_state = IDLE;
    field_t  mf_current;

    // pairing
    bit      pair_active = 1'b0;
    slot_t   pair_slot;
    bit      pair_done [2];

    function automatic int find_case(int corr_case, int mf_case, slot_t settings);
        for (int c = 0; c < CASES; c++)
            if (data_class[c] == data_class[corr_case] && data_class[c] == data_class[mf_case]
                && case_k(c) == settings.k && case_info(c, 1) == settings.rows3
                && case_info(c, 2) == settings.threshold && case_info(c, 3) == settings.scale
                && case_info(c, 4) == settings.clip)
                return c;
        return -1;
    endfunction

    function automatic void count_event(int which);
        model_count[which]++;
    endfunction

    function automatic void model_reset();
        model_slots.delete();
        model_fields.delete();
        corr_state = IDLE;
        mf_state = IDLE;
        pair_active = 1'b0;
        for (int n = 0; n < 6; n++)
            model_count[n] = 0;
        counts_known = 1'b1;
    endfunction

    function automatic void slot_complete(slot_t slot);
        int c;
        c = find_case(slot.case_id, slot.case_id, slot);
        if (!slot.whole || c < 0) begin
            counts_known = 1'b0;
        end else begin
            model_count[CLAMPS] += case_info(c, 8);
            model_count[UNCONVERGED] += case_info(c, 9);
        end
        model_slots.push_back(slot);
    endfunction

    function automatic void corr_receive(logic [3:0] carrier, logic [SLOT_BITS-1:0] slot, logic last, int item, int index);
        case (corr_state)
            IDLE: begin
                corr_current.item = item;
                corr_current.case_id = item >= 0 ? corr_items[item].case_id : 0;
                corr_current.carrier = int'(carrier);
                corr_current.slot = int'(slot);
                corr_current.k = int'(shadow[carrier][3:0]) + 1;
                corr_current.rows3 = int'(shadow[REG_BLOCK_ROWS][0]);
                corr_current.threshold = int'(shadow[REG_THRESHOLD]);
                corr_current.scale = int'(shadow[REG_LLR_SCALE]);
                corr_current.clip = int'(shadow[REG_LLR_CLIP][6:0]);
                corr_current.alt_clip = shadow_alt_clip;
                corr_current.whole = item >= 0 && index == 0;
                corr_length = corr_beats_for(corr_current.k);
                corr_count = 1;
                if (corr_length == 1 && last) begin
                    slot_complete(corr_current);
                end else if (corr_length == 1 || last) begin
                    count_event(CORR_ERRORS);
                    corr_state = last ? IDLE : DISCARDING;
                end else begin
                    corr_state = RECEIVING;
                end
            end
            RECEIVING: begin
                if (item != corr_current.item || index != corr_count)
                    corr_current.whole = 1'b0;
                corr_count++;
                if (int'(carrier) != corr_current.carrier || int'(slot) != corr_current.slot) begin
                    count_event(CORR_ERRORS);
                    corr_state = last ? IDLE : DISCARDING;
                end else if (last && corr_count == corr_length) begin
                    slot_complete(corr_current);
                    corr_state = IDLE;
                end else if (last || corr_count == corr_length) begin
                    count_event(CORR_ERRORS);
                    corr_state = last ? IDLE : DISCARDING;
                end
            end
            default: begin
                if (last)
                    corr_state = IDLE;
            end
        endcase
    endfunction

    function automatic void mf_receive(logic [3:0] carrier, logic [SLOT_BITS-1:0] slot, logic field, logic last,
                                      int item, int index);
        case (mf_state)
            IDLE: begin
                mf_current.item = item;
                mf_current.case_id = item >= 0 ? mf_items[item].case_id : 0;
                mf_current.data_field = item >= 0 ? mf_items[item].data_field : 0;
                mf_current.carrier = int'(carrier);
                mf_current.slot = int'(slot);
                mf_current.field = int'(field);
                mf_current.count = 1;
                mf_current.whole = item >= 0 && index == 0;
                if (last)
                    model_fields.push_back(mf_current);
                else
                    mf_state = RECEIVING;
            end
            RECEIVING: begin
                if (item != mf_current.item || index != mf_current.count)
                    mf_current.whole = 1'b0;
                mf_current.count++;
                if (int'(carrier) != mf_current.carrier || int'(slot) != mf_current.slot
                    || int'(field) != mf_current.field || mf_current.count > 176) begin
                    count_event(MF_ERRORS);
                    mf_state = last ? IDLE : DISCARDING;
                end else if (last) begin
                    model_fields.push_back(mf_current);
                    mf_state = IDLE;
                end
            end
            default: begin
                if (last)
                    mf_state = IDLE;
            end
        endcase
    endfunction

    function automatic void pair_finish();
        if (!pair_done[0] && !pair_done[1])
            count_event(LOST_SLOTS);
        pair_active = 1'b0;
    endfunction

    // 0 for the same slot, 1 .. SLOT_COUNT / 2 - 1 for a newer one, the rest for an older one
    function automatic int slot_distance(int field_slot, int paired_slot);
        return (field_slot - paired_slot) & (SLOT_COUNT - 1);
    endfunction

    function automatic void pair_run();
        forever begin
            field_t field;
            int distance;
            if (!pair_active) begin
                if (model_slots.size() == 0)
                    return;
                pair_slot = model_slots.pop_front();
                pair_active = 1'b1;
                pair_done[0] = 1'b0;
                pair_done[1] = 1'b0;
            end
            if (model_fields.size() == 0)
                return;
            field = model_fields[0];
            distance = slot_distance(field.slot, pair_slot.slot);
            if (distance == 0) begin
                void'(model_fields.pop_front());
                if (field.carrier != pair_slot.carrier) begin
                    count_event(LOST_FIELDS);
                end else if (field.count != 11 * pair_slot.k) begin
                    count_event(MF_ERRORS);
                    count_event(LOST_FIELDS);
                end else if (pair_done[field.field]) begin
                    count_event(LOST_FIELDS);
                end else begin
                    expect_t entry;
                    int c;
                    pair_done[field.field] = 1'b1;
                    c = find_case(pair_slot.case_id, field.case_id, pair_slot);
                    if (!pair_slot.whole || !field.whole || c < 0)
                        fail($sformatf("no expected data for carrier %0d slot %0d field %0d (K %0d, scale %0d, clip %0d)",
                                       pair_slot.carrier, pair_slot.slot, field.field, pair_slot.k,
                                       pair_slot.scale, pair_slot.clip));
                    entry.slot_item = pair_slot.item;
                    entry.case_id = c < 0 ? 0 : c;
                    entry.data_field = field.data_field;
                    entry.k = pair_slot.k;
                    entry.beats = soft_beats_for(pair_slot.k);
                    entry.carrier = pair_slot.carrier;
                    entry.field = field.field;
                    entry.clip = pair_slot.clip;
                    entry.alt_clip = pair_slot.alt_clip;
                    expected.push_back(entry);
                end
                if (pair_done[0] && pair_done[1])
                    pair_finish();
            end else if (distance >= SLOT_COUNT / 2) begin
                void'(model_fields.pop_front());
                count_event(LOST_FIELDS);
            end else begin
                // a newer field: the field behind it decides
                field_t behind;
                int behind_distance;
                if (model_fields.size() < 2)
                    return;
                behind = model_fields[1];
                behind_distance = slot_distance(behind.slot, pair_slot.slot);
                if (behind_distance == 0) begin
                    void'(model_fields.pop_front());
                    count_event(LOST_FIELDS);
                end else if (behind_distance >= SLOT_COUNT / 2) begin
                    model_fields.delete(1);
                    count_event(LOST_FIELDS);
                end else begin
                    pair_finish();
                end
            end
        end
    endfunction

    // DETECTED FIELDS
    // Each detected field is matched to the first field sent after the last match with its tag and index,
    // because fields leave in their arrival order. This needs no model of the pairing.
    bit     attribute_on = 1'b0;
    int     field_owner [MAX_ITEMS];
    bit     owner_clean [MAX_ITEMS];
    bit [1:0] owner_seen [MAX_ITEMS];
    int     owner_item [MAX_ITEMS];
    int     owner_count = 0;
    int     attribute_next = 0;
    int     stray_fields = 0;

    function automatic void attribute_field(int carrier, int field);
        for (int id = attribute_next; id < mf_items.size() && id < MAX_ITEMS; id++)
            if (field_owner[id] >= 0 && mf_items[id].carrier == carrier && mf_items[id].field == field) begin
                owner_seen[field_owner[id]][field] = 1'b1;
                attribute_next = id + 1;
                return;
            end
        stray_fields++;
    endfunction

    // SOFT OUTPUT CHECK
    int     soft_index = 0;
    bit     hypothesis_old = 1'b1;
    bit     hypothesis_new = 1'b1;
    longint soft_beat_count = 0;
    int     fields_checked = 0;

    function automatic bit llr_matches(logic [7:0] actual, logic [7:0] wanted, int clip, int alt_clip);
        if (actual == wanted)
            return 1'b1;
        if (alt_clip < 0)
            return 1'b0;
        if (wanted == 8'(clip) && actual == 8'(alt_clip))
            return 1'b1;
        return wanted == 8'(-clip) && actual == 8'(-alt_clip);
    endfunction

    function automatic void soft_check();
        expect_t entry;
        logic [63:0] wanted;
        bit is_last;
        bit old_ok;
        bit new_ok;
        soft_beat_count++;
        if (expected.size() == 0) begin
            fail($sformatf("soft beat with no field due: carrier %0d field %0d last %0b data %016h",
                           soft_carrier, soft_field, soft_last, soft_data));
            return;
        end
        entry = expected[0];
        is_last = soft_index == entry.beats - 1;
        wanted = case_mem[entry.case_id][SOFT_LINE + SOFT_FIELD_LINES * entry.data_field + soft_index];
        if (soft_index == 0 && entry.slot_item >= 0 && entry.slot_item < MAX_ITEMS && slot_first_soft[entry.slot_item] < 0)
            slot_first_soft[entry.slot_item] = cycle;

        if (int'(soft_carrier) != entry.carrier || int'(soft_field) != entry.field || soft_last != is_last)
            fail($sformatf("soft beat %0d of carrier %0d field %0d: got carrier %0d field %0d last %0b",
                           soft_index, entry.carrier, entry.field, soft_carrier, soft_field, soft_last));

        old_ok = soft_data == wanted;
        new_ok = 1'b1;
        for (int b = 0; b < 8; b++)
            if (!llr_matches(soft_data[8*b +: 8], wanted[8*b +: 8], entry.clip, entry.alt_clip))
                new_ok = 1'b0;
        hypothesis_old &= old_ok;
        hypothesis_new &= new_ok;
        if (!old_ok && !(entry.alt_clip >= 0 && hypothesis_new))
            fail($sformatf("soft beat %0d of %s carrier %0d field %0d: got %016h, expected %016h",
                           soft_index, case_name(entry.case_id), entry.carrier, entry.field, soft_data, wanted));
        if (is_last && entry.k % 2 == 1 && soft_data[63:32] != 32'd0)
            fail($sformatf("odd-K last beat of carrier %0d field %0d has upper half %08h",
                           entry.carrier, entry.field, soft_data[63:32]));

        if (is_last || soft_last) begin
            if (attribute_on)
                attribute_field(int'(soft_carrier), int'(soft_field));
            if (entry.slot_item >= 0 && entry.slot_item < MAX_ITEMS) begin
                slot_last_soft[entry.slot_item] = cycle;
                if (entry.alt_clip >= 0) begin
                    if (slot_outcome[entry.slot_item] >= 0 && slot_outcome[entry.slot_item] != (hypothesis_old ? 0 : 1))
                        fail("the two fields of one slot were detected with different llr_clip");
                    slot_outcome[entry.slot_item] = hypothesis_old ? 0 : 1;
                end
            end
            fields_checked++;
            void'(expected.pop_front());
            soft_index = 0;
            hypothesis_old = 1'b1;
            hypothesis_new = 1'b1;
        end else begin
            soft_index++;
        end
    endfunction

    // CLK DOMAIN MONITOR
    wire core_reset_asserted = !rst_n && !test_mode;
    wire ring_reset_asserted = !ring_rst_n && !test_mode;

    bit         core_in_reset = 1'b1;
    int         reset_low_count = 0;
    int         release_count = 1000;
    longint     release_cycle = 0;
    bit         waiting_open = 1'b0;
    bit         corr_opened = 1'b0;
    bit         mf_opened = 1'b0;
    bit         soft_was_stalled = 1'b0;
    logic [69:0] soft_held;
    logic [69:0] soft_shown = '0;
    longint     progress_limit = 60000;

    always @(negedge clk) begin
        cycle++;

        // core reset
        if (core_reset_asserted) begin
            if (!core_in_reset) begin
                core_in_reset = 1'b1;
                model_reset();
                reset_low_count = 0;
            end
            reset_low_count++;
            // the reset reaches the handshakes through a synchronizer, so a few edges are allowed
            if (reset_low_count > 4 && (corr_ready || mf_ready || soft_valid))
                fail($sformatf("corr_ready %0b mf_ready %0b soft_valid %0b while rst_n is low",
                               corr_ready, mf_ready, soft_valid));
        end else if (core_in_reset) begin
            core_in_reset = 1'b0;
            expected.delete();
            soft_index = 0;
            hypothesis_old = 1'b1;
            hypothesis_new = 1'b1;
            release_count = 0;
            release_cycle = cycle;
            waiting_open = 1'b1;
            corr_opened = 1'b0;
            mf_opened = 1'b0;
            soft_was_stalled = 1'b0;
            shadow_from_master();
            last_progress = cycle;
        end

        if (!core_reset_asserted) begin
            release_count++;
            if (release_count <= 4 && (corr_ready || mf_ready || soft_valid))
                fail($sformatf("corr_ready %0b mf_ready %0b soft_valid %0b %0d cycles after rst_n rose",
                               corr_ready, mf_ready, soft_valid, release_count));
            corr_opened |= corr_ready;
            mf_opened |= mf_ready;
            if (waiting_open && corr_opened && mf_opened)
                waiting_open = 1'b0;
            if (waiting_open && cycle - release_cycle > 2000 && !ring_reset_asserted) begin
                fail("inputs still closed 2000 cycles after the core reset");
                waiting_open = 1'b0;
            end
        end

        // transfers at the coming rising edge
        corr_taken = corr_valid && corr_ready;
        mf_taken = mf_valid && mf_ready;
        if (corr_taken || mf_taken || (soft_valid && soft_ready))
            last_progress = cycle;
        if (!core_reset_asserted && !core_in_reset) begin
            if (corr_taken)
                corr_receive(corr_carrier, corr_slot, corr_last, corr_meta_item, corr_meta_index);
            if (mf_taken)
                mf_receive(mf_carrier, mf_slot, mf_field, mf_last, mf_meta_item, mf_meta_index);
            if (corr_taken || mf_taken)
                pair_run();
        end

        // soft stream
        if (soft_was_stalled && !core_reset_asserted && reset_low_count == 0) begin
            if (!soft_valid || {soft_data, soft_last, soft_carrier, soft_field} != soft_held)
                fail("soft beat changed or dropped before it was taken");
        end
        if (soft_valid && soft_ready && !core_reset_asserted)
            soft_check();
        soft_was_stalled = soft_valid && !soft_ready && !core_reset_asserted;
        soft_held = {soft_data, soft_last, soft_carrier, soft_field};

        // soft outputs between beats
        if (core_reset_asserted) begin
            if (reset_low_count > 4 && soft_held !== 70'd0)
                fail($sformatf("soft outputs data %016h last %0b carrier %0d field %0b while rst_n is low",
                               soft_data, soft_last, soft_carrier, soft_field));
            soft_shown = '0;
        end else if (soft_valid) begin
            soft_shown = soft_held;
        end else if (soft_held !== soft_shown) begin
            fail($sformatf("soft outputs data %016h last %0b carrier %0d field %0b with soft_valid low, the last beat was %016h %0b %0d %0b",
                           soft_data, soft_last, soft_carrier, soft_field,
                           soft_shown[69:6], soft_shown[5], soft_shown[4:1], soft_shown[0]));
            soft_shown = soft_held;
        end
        if (!core_reset_asserted)
            reset_low_count = 0;

        // progress watchdog
        if ((expected.size() > 0 || corr_busy || mf_busy) && cycle - last_progress > progress_limit) begin
            fail($sformatf("no transfer for %0d cycles: %0d corr and %0d mf items to send, %0d fields due, %0d slots and %0d fields unpaired",
                           progress_limit, corr_pending.size() + corr_busy, mf_pending.size() + mf_busy, expected.size(),
                           model_slots.size() + pair_active, model_fields.size()));
            last_progress = cycle;
        end
    end

    // RING DOMAIN MONITOR
    typedef struct {
        bit         check;
        bit         frame;
        bit         capture;
        bit         known;
        logic [7:0] data;
    } ring_expect_t;

    ring_expect_t ring_pipe [2];
    bit          ring_in_reset = 1'b1;
    int          ring_release_count = 0;
    bit          ring_frame_previous = 1'b0;
    bit          ring_frame_uncertain = 1'b0;
    int          ring_index = 0;
    logic [7:0]  ring_hop;
    logic [7:0]  ring_control;
    logic [7:0]  ring_reads [$];

    always @(negedge ring_clk) begin
        ring_expect_t entry;

        if (ring_reset_asserted) begin
            if (!ring_in_reset) begin
                ring_in_reset = 1'b1;
                master_defaults();
            end
            ring_release_count = 0;
        end else begin
            ring_in_reset = 1'b0;
            ring_release_count++;
        end

        // forwarded byte, two cycles after it came in
        entry = ring_pipe[1];
        if (entry.check && !ring_reset_asserted) begin
            if (ring_out_frame !== entry.frame)
                fail($sformatf("ring_out_frame %0b, expected %0b", ring_out_frame, entry.frame));
            else if (!entry.frame && ring_out_data !== entry.data)
                fail($sformatf("ring_out_data %02h between frames, expected %02h", ring_out_data, entry.data));
            else if (entry.frame && !entry.capture && ring_out_data !== entry.data)
                fail($sformatf("ring_out_data %02h, expected %02h", ring_out_data, entry.data));
            else if (entry.frame && entry.capture) begin
                if (entry.known && ring_out_data !== entry.data)
                    fail($sformatf("ring read returned %02h, expected %02h", ring_out_data, entry.data));
                ring_reads.push_back(ring_out_data);
            end
        end

        // incoming byte
        entry = '{1'b0, 1'b0, 1'b0, 1'b0, 8'h00};
        if (ring_frame_previous)
            ring_index++;
        else
            ring_index = 0;
        if (ring_in_frame && ring_index == 0)
            ring_frame_uncertain = ring_reset_asserted || ring_release_count <= 3;
        entry.check = !ring_reset_asserted && ring_release_count > 3 && !(ring_in_frame && ring_frame_uncertain);
        entry.frame = ring_in_frame;
        entry.data = ring_in_data;
        if (ring_in_frame) begin
            case (ring_index)
                0: begin
                    ring_hop = ring_in_data;
                    entry.data = ring_in_data - 8'd1;
                end
                1: ring_control = ring_in_data;
                2: begin
                    if (ring_hop == 8'd0 && ring_control[7]) begin
                        logic [6:0] address;
                        address = ring_control[6:0];
                        if (register_mask(address) != 8'h00) begin
                            if (ring_frame_uncertain)
                                master_known[address] = 1'b0;
                            else begin
                                master[address] = ring_in_data & register_mask(address);
                                master_known[address] = 1'b1;
                            end
                        end
                    end else if (ring_hop == 8'd0) begin
                        logic [6:0] address;
                        address = ring_control[6:0];
                        entry.capture = 1'b1;
                        entry.known = !register_captured(address) && master_known[address];
                        entry.data = master[address];
                    end
                end
                default: ;
            endcase
        end
        ring_frame_previous = ring_in_frame;
        ring_pipe[1] = ring_pipe[0];
        ring_pipe[0] = entry;
    end

    // RING ACCESS
    // Between frames ring_in_data steps through every byte value, from a generator of its own so that
    // the random sequence of the tests stays as it was.
    bit         ring_sending = 1'b0;
    logic [7:0] ring_idle_byte = 8'h5a;

    initial begin
        forever begin
            @(posedge ring_clk);
            #5.0;
            if (!ring_sending) begin
                ring_idle_byte = ring_idle_byte * 8'd5 + 8'd1;
                ring_in_data = ring_idle_byte;
            end
        end
    end

    task automatic ring_send(int count, logic [7:0] byte0, logic [7:0] byte1 = 8'h00, logic [7:0] byte2 = 8'h00,
                             logic [7:0] byte3 = 8'h00, logic [7:0] byte4 = 8'h00, logic [7:0] byte5 = 8'h00);
        logic [7:0] bytes [6];
        bytes = '{byte0, byte1, byte2, byte3, byte4, byte5};
        ring_sending = 1'b1;
        for (int n = 0; n < count; n++) begin
            @(posedge ring_clk);
            #5.0;
            ring_in_frame = 1'b1;
            ring_in_data = bytes[n];
        end
        @(posedge ring_clk);
        #5.0;
        ring_in_frame = 1'b0;
        ring_in_data = 8'($urandom);
        ring_sending = 1'b0;
    endtask

    task automatic ring_write(logic [6:0] address, logic [7:0] data);
        ring_send(3, 8'h00, {1'b1, address}, data);
    endtask

    task automatic ring_read(input logic [6:0] address, output logic [7:0] data);
        int waited;
        ring_reads.delete();
        ring_send(3, 8'h00, {1'b0, address}, 8'($urandom));
        waited = 0;
        while (ring_reads.size() == 0 && waited < 20) begin
            @(posedge ring_clk);
            waited++;
        end
        if (ring_reads.size() == 0) begin
            fail($sformatf("no ring read result for address %02h", address));
            data = 8'hxx;
        end else begin
            data = ring_reads.pop_front();
        end
    endtask

    task automatic expect_register(logic [6:0] address, logic [7:0] value);
        logic [7:0] data;
        ring_read(address, data);
        if (data !== value)
            fail($sformatf("register %02h reads %02h, expected %02h", address, data, value));
    endtask

    // The write is followed by reads of apply until the ring has handed the copy to the core.
    task automatic apply_wait();
        logic [7:0] data;
        int polls;
        ring_write(REG_APPLY, 8'h01);
        polls = 0;
        do begin
            ring_read(REG_APPLY, data);
            polls++;
        end while (data[0] && polls < 40);
        if (data[0])
            fail("apply still pending after 40 reads");
        repeat (40) @(posedge clk);
        shadow_from_master();
    endtask

    task automatic set_codes(int carrier, int case_id);
        ring_write(7'(carrier), 8'(case_k(case_id) - 1));
    endtask

    task automatic set_globals(int case_id);
        ring_write(REG_BLOCK_ROWS, 8'(case_info(case_id, 1)));
        ring_write(REG_THRESHOLD, 8'(case_info(case_id, 2)));
        ring_write(REG_LLR_SCALE, 8'(case_info(case_id, 3)));
        ring_write(REG_LLR_CLIP, 8'(case_info(case_id, 4)));
    endtask

    task automatic check_counters(string label);
        logic [7:0] data;
        apply_wait();
        if (!counts_known) begin
            $display("%s: status counters not predicted, skipped", label);
            return;
        end
        $display("%s: expected corr_errors %0d mf_errors %0d lost_slots %0d lost_fields %0d clamps %0d unconverged %0d",
                 label, model_count[0], model_count[1], model_count[2], model_count[3], model_count[4], model_count[5]);
        for (int n = 0; n < 6; n++)
            expect_register(REG_STATUS + 7'(n), 8'(model_count[n] > 255 ? 255 : model_count[n]));
    endtask

    // SEQUENCING HELPERS
    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_corr_idle();
        while (corr_pending.size() > 0 || corr_busy)
            @(posedge clk);
    endtask

    task automatic wait_corr_beat(int item, int index);
        while (!(corr_meta_item == item && corr_meta_index >= index) && !(corr_done_cycle[item] > 0))
            @(posedge clk);
    endtask

    task automatic wait_item_done(int item);
        while (corr_done_cycle[item] == 0)
            @(posedge clk);
    endtask

    // With fields_only set, the wait ends once the fields are sent and the detections that the model expects
    // are out, while slots whose fields all went may still wait for a field.
    task automatic drain(string label, int limit = 200000, bit fields_only = 1'b0);
        longint start;
        int quiet;
        bit busy;
        start = cycle;
        quiet = 0;
        while (quiet < 300) begin
            @(posedge clk);
            busy = mf_pending.size() > 0 || mf_busy || expected.size() > 0 || soft_valid;
            if (!fields_only)
                busy = busy || corr_pending.size() > 0 || corr_busy || pair_active || model_slots.size() > 0;
            quiet = busy ? 0 : quiet + 1;
            if (cycle - start > limit) begin
                fail($sformatf("%s: not drained after %0d cycles (%0d fields due, %0d slots waiting)",
                               label, limit, expected.size(), model_slots.size()));
                return;
            end
        end
        $display("%s: drained at cycle %0d, %0d fields checked", label, cycle, fields_checked);
    endtask

    task automatic start_run();
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        master_defaults();
        shadow_from_master();
        #(400.0 + 50.0 * ($urandom % 3));
        ring_rst_n = 1'b1;
        #(13.0 * ($urandom % 5));
        rst_n = 1'b1;
        while (waiting_open || core_in_reset) begin
            @(posedge clk);
            if (cycle > 5000) begin
                fail("inputs never open after the first reset");
                break;
            end
        end
    endtask

    // Core reset of the minimum length at a random phase of clk. With restart set the
    // sources drop the items in progress and the first new beat is offered right after release.
    task automatic core_reset(bit restart, int first_case = -1, int first_carrier = 0);
        @(posedge clk);
        #(drive_delay + period_ns * 0.05 * ($urandom % 8));
        rst_n = 1'b0;
        if (restart) begin
            corr_pending.delete();
            mf_pending.delete();
            corr_abort = 1'b1;
            mf_abort = 1'b1;
        end
        #400.0;
        if (restart && first_case >= 0)
            void'(add_slot(first_case, first_carrier));
        rst_n = 1'b1;
    endtask

    task automatic ring_reset();
        @(posedge ring_clk);
        #7.0;
        ring_rst_n = 1'b0;
        #400.0;
        ring_rst_n = 1'b1;
    endtask

    // RANDOM START STATE
    task automatic random_register_writes(int count);
        for (int n = 0; n < count; n++) begin
            logic [6:0] address;
            case ($urandom % 4)
                0: address = 7'(8 + $urandom % 8);
                1: address = 7'(REG_STATUS + $urandom % 6);
                2: address = 7'(7'h15 + $urandom % 3);
                default: address = 7'(7'h1e + $urandom % 98);
            endcase
            ring_write(address, 8'($urandom));
        end
    endtask

    // TESTS
    task automatic test_workload();
        int items [$];
        int cases [6] = '{K16_CONV, K16_CONV3, K16_SLOW, K16_CLAMP, K16_SLOW, K16_CONV3};
        real total;
        for (int n = 0; n < 6; n++)
            set_codes(n, cases[n]);
        set_globals(K16_CONV);
        apply_wait();

        soft_ready_percent = 100;
        for (int n = 0; n < 6; n++)
            items.push_back(add_slot(cases[n], n));
        drain("workload");

        total = 0.0;
        for (int n = 1; n < 6; n++) begin
            $display("slot %0d (%s) ends at cycle %0d, %0d after the previous one", n, case_name(cases[n]),
                     slot_last_soft[items[n]], slot_last_soft[items[n]] - slot_last_soft[items[n - 1]]);
            total += real'(slot_last_soft[items[n]] - slot_last_soft[items[n - 1]]);
        end
        if (slot_last_soft[items[0]] < 0 || slot_last_soft[items[5]] < 0)
            fail("a workload slot never finished");
        else
            $display("FIGURE slot_cycles %0d", $rtoi(total / 5.0 + 0.5));
        check_counters("workload");
    endtask

    task automatic test_codes();
        set_codes(3, K1);
        set_codes(5, K2);
        set_codes(7, K8);
        set_codes(9, K15);
        set_codes(11, K16_ROWS2);
        set_globals(K8);
        apply_wait();

        void'(add_slot(K1, 3));
        void'(add_slot(K2, 5));
        void'(add_slot(K8, 7));
        void'(add_slot(K15, 9));
        void'(add_slot(K1, 3));
        void'(add_slot(K2, 5));
        wait_corr_idle();

        // the slots in flight keep three block rows
        ring_write(REG_BLOCK_ROWS, 8'd0);
        apply_wait();
        void'(add_slot(K16_ROWS2, 11));
        drain("codes");
        check_counters("codes");
    endtask

    task automatic test_backpressure();
        set_codes(0, K8);
        set_codes(1, K15);
        set_codes(2, K16_CONV);
        set_codes(4, K1);
        set_codes(6, K2);
        set_globals(K8);
        apply_wait();

        soft_ready_percent = 40;
        gap_percent = 15;
        void'(add_slot(K8, 0));
        void'(add_slot(K15, 1));
        void'(add_slot(K1, 4));
        void'(add_slot(K16_CONV, 2));
        void'(add_slot(K2, 6));
        void'(add_slot(K8, 0));
        drain("backpressure");
        gap_percent = 0;
        soft_ready_percent = 100;
        check_counters("backpressure");
    endtask

    task automatic test_corr_faults();
        set_codes(6, K8);
        set_codes(9, K2);
        set_globals(K8);
        apply_wait();

        void'(add_slot(K8, 6));
        void'(add_slot(K8, 6, EARLY_LAST, 20));
        void'(add_slot(K2, 9));
        void'(add_slot(K8, 6, MISSING_LAST));
        void'(add_slot(K8, 6));
        void'(add_slot(K8, 6));
        void'(add_slot(K8, 6, SPURIOUS_LAST, 25));
        void'(add_slot(K2, 9));
        void'(add_slot(K8, 6, CARRIER_CHANGE, 30));
        void'(add_slot(K8, 6));
        void'(add_slot(K8, 6, SLOT_CHANGE, 10));
        void'(add_slot(K2, 9, EARLY_LAST, 0));
        void'(add_slot(K2, 9));
        void'(add_slot(K8, 6));
        drain("corr faults");
        check_counters("corr faults");
        if (model_count[CORR_ERRORS] != 7)
            fail($sformatf("bench model counts %0d corr errors, the sequence has 7", model_count[CORR_ERRORS]));
    endtask

    task automatic test_mf_faults();
        int slot;
        set_codes(2, K8);
        set_codes(4, K2);
        set_globals(K8);
        apply_wait();

        // clean
        void'(add_slot(K8, 2));

        // early mf_last
        slot = take_slot();
        void'(add_corr(K8, 2, slot));
        add_field(K8, 0, 2, slot, 0, EARLY_LAST, 40);
        add_field(K8, 1, 2, slot, 1);

        // late mf_last, counted at pairing
        slot = take_slot();
        void'(add_corr(K8, 2, slot));
        add_field(K8, 0, 2, slot, 0, LATE_LAST, 0, 2);
        add_field(K8, 1, 2, slot, 1);

        // a field past 176 beats
        slot = take_slot();
        void'(add_corr(K8, 2, slot));
        add_field(K8, 0, 2, slot, 0);
        add_field(K8, 1, 2, slot, 1, LATE_LAST, 0, 180 - 88);

        // lost mf_last, both fields go
        slot = take_slot();
        void'(add_corr(K8, 2, slot));
        add_field(K8, 0, 2, slot, 0, MISSING_LAST);
        add_field(K8, 1, 2, slot, 1);

        void'(add_slot(K2, 4));

        // spurious mf_last
        slot = take_slot();
        void'(add_corr(K8, 2, slot));
        add_field(K8, 0, 2, slot, 0, SPURIOUS_LAST, 30);
        add_field(K8, 1, 2, slot, 1);

        // tag, slot and field change inside a field
        slot = take_slot();
        void'(add_corr(K8, 2, slot));
        add_field(K8, 0, 2, slot, 0);
        add_field(K8, 1, 2, slot, 1, CARRIER_CHANGE, 50);

        slot = take_slot();
        void'(add_corr(K8, 2, slot));
        add_field(K8, 0, 2, slot, 0, SLOT_CHANGE, 20);
        add_field(K8, 1, 2, slot, 1);

        slot = take_slot();
        void'(add_corr(K8, 2, slot));
        add_field(K8, 0, 2, slot, 0, FIELD_CHANGE, 60);
        add_field(K8, 1, 2, slot, 1);

        // lost field
        slot = take_slot();
        void'(add_corr(K8, 2, slot));
        add_field(K8, 1, 2, slot, 1);

        // older field ahead of a slot's own fields
        slot = take_slot();
        void'(add_corr(K8, 2, slot));
        add_field(K8, 0, 2, (slot + SLOT_COUNT - 3) % SLOT_COUNT, 0);
        add_field(K8, 0, 2, slot, 0);
        add_field(K8, 1, 2, slot, 1);

        // duplicated field
        slot = take_slot();
        void'(add_corr(K8, 2, slot));
        add_field(K8, 0, 2, slot, 0);
        add_field(K8, 0, 2, slot, 0);
        add_field(K8, 1, 2, slot, 1);

        // field of another carrier with this slot number
        slot = take_slot();
        void'(add_corr(K2, 4, slot));
        add_field(K2, 0, 5, slot, 0);
        add_field(K2, 0, 4, slot, 0);
        add_field(K2, 1, 4, slot, 1);

        // both fields lost, the next field is newer
        slot = take_slot();
        void'(add_corr(K2, 4, slot));

        void'(add_slot(K8, 2));
        void'(add_slot(K2, 4));
        drain("mf faults");
        check_counters("mf faults");
    endtask

    // Phase points are placed from one slot measured alone: input while its beats arrive, then
    // fractions of the time from its last corr beat to its first soft beat, then its output.
    longint probe_latency = 0;
    longint probe_output = 0;

    task automatic probe_slot(int case_id, int carrier);
        int item;
        item = add_slot(case_id, carrier);
        drain("probe");
        probe_latency = slot_first_soft[item] - corr_done_cycle[item];
        probe_output = slot_last_soft[item] - slot_first_soft[item];
        $display("probe %s: %0d cycles from the last corr beat to the first soft beat, output over %0d cycles",
                 case_name(case_id), probe_latency, probe_output);
    endtask

    task automatic wait_phase(int item, int phase);
        case (phase)
            0: wait_corr_beat(item, corr_item_length(item) / 2);
            1: begin
                wait_item_done(item);
                wait_cycles(int'(probe_latency / 5));
            end
            2: begin
                wait_item_done(item);
                wait_cycles(int'(probe_latency * 3 / 5));
            end
            3: begin
                wait_item_done(item);
                wait_cycles(int'(probe_latency * 9 / 10));
            end
            default: begin
                while (slot_first_soft[item] < 0)
                    @(posedge clk);
                wait_cycles(int'(probe_output / 4));
            end
        endcase
    endtask

    task automatic test_core_reset();
        string phases [5] = '{"input", "factoring", "substitution", "detection", "output"};
        set_codes(6, K8);
        set_codes(3, K2);
        set_codes(5, K1);
        set_globals(K8);
        apply_wait();
        probe_slot(K8, 6);

        for (int phase = 0; phase < 5; phase++) begin
            int item;
            bit restart;
            item = add_slot(K8, 6);
            void'(add_slot(K2, 3));
            void'(add_slot(K8, 6));
            wait_phase(item, phase);
            restart = phase % 2 == 1;
            if (restart)
                $display("core reset in %s of a slot, the sources restart", phases[phase]);
            else
                $display("core reset in %s of a slot, the sources carry on", phases[phase]);
            core_reset(restart, K8, 6);
            void'(add_slot(K2, 3));
            void'(add_slot(K8, 6));
            drain(phases[phase]);
            check_counters(phases[phase]);
        end

        // resets swept over the factoring and the first substitution of a slot
        for (int n = 0; n < 8; n++) begin
            int item;
            item = add_slot(K8, 6);
            wait_item_done(item);
            wait_cycles(int'(probe_latency * n / 16) + $urandom_range(0, 15));
            core_reset(1'b1, K2, 3);
            void'(add_slot(K8, 6));
            drain("sweep");
        end
        check_counters("sweep");

        // resets swept over one-code slots, each followed by another one-code slot
        // The substitution keeps its group length over a reset, and only a one-code prologue could act
        // on a stale one, so the first slot after the reset has one code too.
        probe_slot(K1, 5);
        for (int n = 0; n < 16; n++) begin
            int item;
            item = add_slot(K1, 5);
            wait_item_done(item);
            wait_cycles(int'(probe_latency * n / 16) + $urandom_range(0, 7));
            $display("one-code sweep %0d", n);
            core_reset(1'b1, K1, 5);
            drain("one-code sweep");
        end
        check_counters("one-code sweep");
    endtask

    task automatic test_apply();
        string phases [5] = '{"input", "factoring", "substitution", "detection", "output"};
        int item;
        int scale;
        set_codes(4, K16_CONV);
        set_globals(K16_CONV);
        apply_wait();

        scale = 32;
        item = add_slot(K16_CONV, 4);
        for (int phase = 0; phase < 5; phase++) begin
            wait_phase(item, phase);
            scale = scale == 32 ? 64 : 32;
            $display("apply of llr_scale %0d in %s of a slot", scale, phases[phase]);
            ring_write(REG_LLR_SCALE, 8'(scale));
            apply_wait();
            drain(phases[phase]);
            if (phase == 0) begin
                probe_latency = slot_first_soft[item] - corr_done_cycle[item];
                probe_output = slot_last_soft[item] - slot_first_soft[item];
            end
            item = add_slot(K16_CONV, 4);
        end
        drain("apply");
        check_counters("apply");
    endtask

    // A request that the ring reset cut is answered afterwards, and the answer copies the status counters again.
    task automatic read_defaults(string label);
        logic [7:0] data;
        for (int address = 0; address <= 7'h14; address++)
            if (master_known[address])
                expect_register(7'(address), master[address]);
        for (int n = 0; n < 6; n++) begin
            ring_read(REG_STATUS + 7'(n), data);
            if (data !== 8'd0 && !(counts_known && data == 8'(model_count[n] > 255 ? 255 : model_count[n])))
                fail($sformatf("%s: status register %02h reads %02h after a ring reset", label, REG_STATUS + 7'(n), data));
        end
    endtask

    // A frame right after a ring reset may meet the node still in reset, so it is written either fully or not at all.
    task automatic settle_uncertain_write(logic [6:0] address, logic [7:0] value);
        logic [7:0] data;
        ring_read(address, data);
        if (data !== register_default(address) && data !== (value & register_mask(address)))
            fail($sformatf("register %02h reads %02h after a write in the first cycle after reset", address, data));
        else if (data === register_default(address))
            $display("write in the first ring cycle after reset ignored");
        else
            $display("write in the first ring cycle after reset taken");
        master[address] = data;
        master_known[address] = 1'b1;
    endtask

    task automatic configure_resets();
        set_codes(1, K8);
        set_codes(2, K2);
        set_codes(3, K1);
        set_globals(K8);
    endtask

    task automatic random_traffic(int count);
        for (int n = 0; n < count; n++)
            case ($urandom % 3)
                0: void'(add_slot(K8, 1));
                1: void'(add_slot(K2, 2));
                default: void'(add_slot(K1, 3));
            endcase
    endtask

    task automatic test_resets();
        int outcome [10];
        int first_new;

        // core reset alone
        configure_resets();
        apply_wait();
        random_register_writes(12);
        ring_write(REG_APPLY, 8'h01);
        random_traffic(5);
        wait_cycles($urandom_range(300, 3000));
        $display("core reset alone");
        core_reset(1'b1, K8, 1);
        random_traffic(2);
        drain("core reset");
        check_counters("core reset");

        // ring reset alone, the core keeps its shadow
        random_register_writes(6);
        random_traffic(4);
        wait_cycles($urandom_range(300, 3000));
        $display("ring reset alone");
        ring_reset();
        ring_write(REG_THRESHOLD, 8'h55);
        repeat (4) @(posedge ring_clk);
        settle_uncertain_write(REG_THRESHOLD, 8'h55);
        read_defaults("ring reset");
        random_traffic(2);
        drain("ring reset");
        configure_resets();
        check_counters("ring reset");

        // both resets together, the core starts again from the defaults
        random_register_writes(8);
        random_traffic(4);
        wait_cycles($urandom_range(300, 3000));
        $display("both resets");
        fork
            core_reset(1'b1, K16_CONV, 0);
            ring_reset();
        join
        // carrier 9 is unused, so a first load that races this write does not matter
        ring_write(7'd9, 8'h03);
        repeat (4) @(posedge ring_clk);
        settle_uncertain_write(7'd9, 8'h03);
        ring_write(7'd9, 8'd15);
        read_defaults("both resets");
        drain("both resets");
        configure_resets();
        apply_wait();
        random_traffic(2);
        drain("after both resets");
        check_counters("both resets");

        // ring reset swept over the handshake of an apply that changes only llr_clip
        first_new = -1;
        for (int offset = 0; offset < 10; offset++) begin
            int item;
            ring_write(REG_LLR_CLIP, 8'd100);
            ring_write(REG_APPLY, 8'h01);
            repeat (offset) @(posedge ring_clk);
            ring_reset();
            shadow_alt_clip = 100;
            item = add_slot(K8, 1);
            repeat (4) @(posedge ring_clk);
            read_defaults("sweep");
            drain("sweep");
            shadow_alt_clip = -1;
            outcome[offset] = slot_outcome[item];
            if (outcome[offset] == 0)
                $display("ring reset %0d ring cycles after the apply: the core kept its shadow", offset);
            else
                $display("ring reset %0d ring cycles after the apply: the core took the new llr_clip", offset);
            if (outcome[offset] == 1 && first_new < 0)
                first_new = offset;
            if (outcome[offset] == 0 && first_new >= 0)
                fail($sformatf("core kept its shadow at offset %0d after taking the apply at offset %0d", offset, first_new));
            configure_resets();
            apply_wait();
        end
        if (outcome[0] != 0)
            fail("an apply cut by a ring reset in its first cycle reached the core");
        random_traffic(1);
        drain("sweep");
        check_counters("sweep");
    endtask

    task automatic test_ring();
        logic [7:0] data;
        logic [7:0] values [21];

        // defaults, including unused addresses
        for (int address = 0; address < 32; address++)
            expect_register(7'(address), address == 7'h14 ? 8'd0 : register_default(7'(address)));
        expect_register(7'h20, 8'd0);
        expect_register(7'h55, 8'd0);
        expect_register(7'h7f, 8'd0);

        // every register written and read back
        for (int address = 0; address <= 7'h13; address++) begin
            values[address] = 8'($urandom);
            ring_write(7'(address), values[address]);
        end
        for (int address = 0; address <= 7'h13; address++)
            expect_register(7'(address), values[address] & register_mask(7'(address)));
        for (int address = 0; address <= 7'h13; address++) begin
            values[address] = ~values[address];
            ring_write(7'(address), values[address]);
            expect_register(7'(address), values[address] & register_mask(7'(address)));
        end

        // read-only and unused addresses ignore writes
        for (int address = 7'h15; address < 7'h20; address++)
            ring_write(7'(address), 8'hff);
        ring_write(7'h40, 8'hff);
        ring_write(7'h7f, 8'hff);
        for (int address = 7'h15; address < 7'h20; address++)
            expect_register(7'(address), 8'd0);
        expect_register(7'h40, 8'd0);
        expect_register(7'h7f, 8'd0);

        // frames for other nodes pass with the hop count decremented
        ring_write(REG_THRESHOLD, 8'h21);
        for (int n = 0; n < 5; n++) begin
            logic [7:0] hop;
            hop = n == 0 ? 8'd1 : n == 1 ? 8'd2 : n == 2 ? 8'd127 : n == 3 ? 8'd128 : 8'd255;
            ring_send(3, hop, {1'b1, REG_THRESHOLD}, 8'h5a);
            ring_send(3, hop, {1'b0, REG_THRESHOLD}, 8'hc3);
        end
        expect_register(REG_THRESHOLD, 8'h21);

        // short frames change nothing
        ring_send(1, 8'h00);
        ring_send(2, 8'h00, {1'b1, REG_THRESHOLD});
        ring_send(2, 8'h00, {1'b0, REG_THRESHOLD});
        expect_register(REG_THRESHOLD, 8'h21);

        // long frames: the third byte acts, later bytes pass unchanged
        ring_send(6, 8'h00, {1'b1, REG_THRESHOLD}, 8'h77, 8'h00, 8'h81, 8'hff);
        ring_reads.delete();
        ring_send(5, 8'h00, {1'b0, REG_THRESHOLD}, 8'h00, 8'h00, 8'h12);
        repeat (4) @(posedge ring_clk);
        if (ring_reads.size() != 1 || ring_reads[0] !== 8'h77)
            fail("long read frame did not return threshold 77");
        ring_send(4, 8'h03, {1'b1, REG_THRESHOLD}, 8'h44, 8'h00);
        expect_register(REG_THRESHOLD, 8'h77);

        // apply stays pending while the core is held in reset
        rst_n = 1'b0;
        #400.0;
        ring_write(REG_APPLY, 8'h01);
        ring_read(REG_APPLY, data);
        if (data !== 8'h01)
            fail($sformatf("apply reads %02h while the core is in reset and an apply was written", data));
        rst_n = 1'b1;
        repeat (20) @(posedge ring_clk);
        expect_register(REG_APPLY, 8'h00);

        // status registers after a little traffic
        set_codes(5, K1);
        set_globals(K1);
        apply_wait();
        void'(add_slot(K1, 5));
        void'(add_slot(K1, 5, MISSING_LAST));
        void'(add_slot(K1, 5));
        void'(add_slot(K1, 5));
        drain("ring");
        check_counters("ring");

        // test_mode holds both internal resets inactive
        ring_write(REG_THRESHOLD, 8'h2d);
        test_mode = 1'b1;
        #100.0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #400.0;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #300.0;
        test_mode = 1'b0;
        corr_opened = 1'b0;
        mf_opened = 1'b0;
        wait_cycles(4);
        if (!(corr_opened && mf_opened))
            fail("inputs closed by a reset under test_mode");
        expect_register(REG_THRESHOLD, 8'h2d);
        ring_write(REG_THRESHOLD, case_info(K1, 2));
        void'(add_slot(K1, 5));
        drain("test_mode");
        check_counters("test_mode");
    endtask

    // Corners of the arithmetic: diagonals in every rsqrt range, residuals and path metrics that
    // saturate, LLR scale 0 and LLR clip 0.
    task automatic test_extremes();
        set_codes(7, K16_SPREAD);
        set_codes(8, K13_BURST);
        set_codes(10, K12_SCALE0);
        set_globals(K16_SPREAD);
        apply_wait();

        soft_ready_percent = 70;
        void'(add_slot(K16_SPREAD, 7));
        void'(add_slot(K13_BURST, 8));
        wait_corr_idle();

        set_globals(K12_SCALE0);
        apply_wait();
        void'(add_slot(K12_SCALE0, 10));
        wait_corr_idle();

        set_globals(K12_CLIP0);
        apply_wait();
        void'(add_slot(K12_CLIP0, 10));
        drain("extremes");
        soft_ready_percent = 100;
        check_counters("extremes");
    endtask

    // Every counter is driven past 255 with the cheapest event it counts, then a core reset clears them.
    task automatic test_saturation();
        int slot;
        set_codes(5, K1);
        set_codes(6, K2);
        set_globals(K1);
        apply_wait();

        // corr and mf framing errors
        slot = take_slot();
        for (int n = 0; n < 300; n++) begin
            void'(add_corr(K2, 6, slot, EARLY_LAST, 0));
            add_field(K1, 0, 5, slot, 0, SHORT_CHANGE);
        end

        // fields older than the next slot
        slot = take_slot();
        void'(add_corr(K1, 5, slot));
        for (int n = 0; n < 300; n++)
            add_field(K1, 0, 5, (slot + SLOT_COUNT - 1) % SLOT_COUNT, 0, EARLY_LAST, 0);
        add_field(K1, 0, 5, slot, 0);
        add_field(K1, 1, 5, slot, 1);

        // slots without fields, each clamped
        slot = take_slot();
        for (int n = 0; n < 300; n++)
            void'(add_corr(K1_ZERO, 5, slot));
        void'(add_slot(K1, 5));
        wait_corr_idle();

        // slots without fields, each unconverged
        ring_write(REG_BLOCK_ROWS, 8'd0);
        ring_write(REG_THRESHOLD, 8'd0);
        apply_wait();
        slot = take_slot();
        for (int n = 0; n < 300; n++)
            void'(add_corr(K1_UNCONVERGED, 5, slot));
        slot = take_slot();
        add_field(K1, 0, 5, slot, 0);
        add_field(K1, 1, 5, slot, 1);
        wait_corr_idle();
        set_globals(K1);
        apply_wait();
        void'(add_corr(K1, 5, slot));
        drain("saturation");
        check_counters("saturation");
        for (int n = 0; n < 6; n++)
            if (model_count[n] < 255)
                fail($sformatf("status counter %0d reaches only %0d", n, model_count[n]));

        core_reset(1'b0);
        repeat (40) @(posedge ring_clk);
        for (int n = 0; n < 6; n++)
            expect_register(REG_STATUS + 7'(n), 8'd0);
        void'(add_slot(K1, 5));
        drain("after reset");
        check_counters("after reset");
    endtask

    // The core reset is swept over the copy of an apply handshake at several phases of ring_clk against clk.
    // No traffic runs from the handshake before it, so the ring must show that handshake's counts until the
    // copy after the release, whether or not the swept copy took place.
    localparam int SNAPSHOT_PHASES = 4;
    localparam int SNAPSHOT_STEPS = 80;
    localparam real SNAPSHOT_STEP_NS = 3.7;

    task automatic align_ring_phase(real lag_ns);
        realtime edge_time;
        forever begin
            @(posedge ring_clk);
            edge_time = $realtime;
            @(posedge clk);
            if ($realtime - edge_time >= lag_ns && $realtime - edge_time < lag_ns + 1.5)
                break;
        end
    endtask

    task automatic snapshot_traffic(int step);
        int slot;
        int next;

        // framing errors on both streams
        slot = take_slot();
        for (int n = 0; n <= step % 3; n++)
            void'(add_corr(K1, 9, slot, EARLY_LAST, 0));
        for (int n = 0; n <= step % 4; n++)
            add_field(K1, 0, 5, slot, 0, SHORT_CHANGE);

        // a clamped slot that loses an older field and is finished by two newer ones, which stay
        slot = take_slot();
        next = take_slot();
        void'(add_corr(K1_ZERO, 5, slot));
        add_field(K1, 0, 5, (slot + SLOT_COUNT - 3) % SLOT_COUNT, 0);
        add_field(K1, 0, 5, next, 0);
        add_field(K1, 1, 5, next, 1);
        while (corr_pending.size() > 0 || mf_pending.size() > 0 || corr_busy || mf_busy
               || pair_active || model_slots.size() > 0)
            @(posedge clk);
        wait_cycles(20);
    endtask

    task automatic test_snapshot();
        int held [6];
        set_codes(5, K1);
        set_codes(9, K16_CONV);
        set_globals(K1);

        // a core reset first, so that counts left by the test before it in the same run do not matter
        core_reset(1'b0);
        while (core_in_reset || waiting_open)
            @(posedge clk);

        for (int phase = 0; phase < SNAPSHOT_PHASES; phase++) begin
            real lag;
            lag = 0.5 + 3.0 * phase;
            for (int step = 0; step < SNAPSHOT_STEPS; step++) begin
                real offset;
                logic [6:0] address;
                logic [7:0] data;

                // counts copied by a handshake
                snapshot_traffic(step);
                apply_wait();
                if (!counts_known)
                    fail("snapshot: status counters not predicted");
                for (int n = 0; n < 6; n++) begin
                    held[n] = model_count[n];
                    expect_register(REG_STATUS + 7'(n), 8'(held[n]));
                end
                if (held[CORR_ERRORS] == 0 || held[MF_ERRORS] == 0 || held[LOST_SLOTS] == 0
                    || held[LOST_FIELDS] == 0 || held[CLAMPS] == 0)
                    fail("snapshot: a status counter stayed at 0 before the swept handshake");

                // apply, core reset swept over its copy, one status read between that copy and the next
                offset = SNAPSHOT_STEP_NS * step;
                address = REG_STATUS + 7'(step % 5);
                align_ring_phase(lag);
                ring_write(REG_APPLY, 8'h01);
                fork
                    begin
                        #(offset);
                        rst_n = 1'b0;
                        #400.0;
                        rst_n = 1'b1;
                    end
                    begin
                        #(offset + 100.0 > 260.0 ? offset + 100.0 : 260.0);
                        ring_read(address, data);
                        if (data !== 8'(held[step % 5]))
                            fail($sformatf("snapshot: register %02h reads %02h during a core reset %0.1f ns after the apply at lag %0.1f ns, the handshake before copied %02h",
                                           address, data, offset, lag, 8'(held[step % 5])));
                    end
                join

                // the copy after the release holds the cleared counters
                while (core_in_reset || waiting_open)
                    @(posedge clk);
                for (int n = 0; n < 6; n++)
                    expect_register(REG_STATUS + 7'(n), 8'd0);
            end
            $display("snapshot: ring_clk lag %0.1f ns, %0d resets from 0 to %0.1f ns after the apply", lag,
                     SNAPSHOT_STEPS, SNAPSHOT_STEP_NS * (SNAPSHOT_STEPS - 1));
        end
        snapshot_traffic(0);
        check_counters("snapshot");
    endtask

    // Two-code carrier-slots on tags 0 .. 5 in turn with consecutive slot numbers, both streams paced at
    // 90% of the block's rate, each slot's correlation block ahead of its two fields.
    localparam int CASE_EXTRA = 0;
    localparam int CASE_GAP = 1;
    localparam int CASE_JUMP = 2;
    localparam int CASE_STALE = 3;

    longint pairing_base = 0;
    int     pairing_period = 0;
    int     pairing_number = 0;

    function automatic void pairing_field(int owner, int carrier, int number, int field, int index);
        add_field(K2, field, carrier, number, field);
        mf_start[mf_items.size() - 1] = pairing_base + longint'(index) * pairing_period + 10;
        field_owner[mf_items.size() - 1] = owner;
    endfunction

    function automatic int pairing_slot(int index, bit first, bit second);
        int owner;
        int id;
        owner = owner_count++;
        id = add_corr(K2, index % 6, pairing_number);
        corr_start[id] = pairing_base + longint'(index) * pairing_period;
        owner_item[owner] = id;
        owner_clean[owner] = first && second;
        owner_seen[owner] = 2'b00;
        if (first)
            pairing_field(owner, index % 6, pairing_number, 0, index);
        if (second)
            pairing_field(owner, index % 6, pairing_number, 1, index);
        pairing_number = (pairing_number + 1) % SLOT_COUNT;
        if (mf_items.size() >= MAX_ITEMS || corr_items.size() >= MAX_ITEMS)
            fail("pairing: more items than the bench records");
        return owner;
    endfunction


    task automatic pairing_case(int kind, int value);
        string label;
        int first;
        int last;
        int owner;
        int checked;
        int missed;
        int allowed;
        pairing_base = cycle + 20;
        allowed = 1;
        case (kind)
            CASE_EXTRA: begin
                label = $sformatf("pairing: extra field %0d slots ahead", value);
                for (int index = 0; index < 14; index++)
                    void'(pairing_slot(index, 1'b1, 1'b1));
                pairing_field(-1, 7, (pairing_number + value) % SLOT_COUNT, 0, 14);
                first = owner_count;
                for (int index = 14; index < 23; index++)
                    void'(pairing_slot(index, 1'b1, 1'b1));
            end
            CASE_GAP: begin
                label = $sformatf("pairing: %0d slots without fields", value);
                for (int index = 0; index < 4; index++)
                    void'(pairing_slot(index, 1'b1, 1'b1));
                for (int index = 4; index < 4 + value; index++)
                    void'(pairing_slot(index, 1'b0, 1'b0));
                first = owner_count;
                for (int index = 4 + value; index < 28 + value; index++)
                    void'(pairing_slot(index, 1'b1, 1'b1));
            end
            CASE_STALE: begin
                // Both fields go ahead of slot 14's own, so slot 14 finds the extra field newer with the stale
                // one older behind it. Only the two are dropped, and slot 14 must still get both fields.
                label = $sformatf("pairing: extra field %0d slots ahead, then a stale field", value);
                for (int index = 0; index < 14; index++)
                    void'(pairing_slot(index, 1'b1, 1'b1));
                pairing_field(-1, 7, (pairing_number + value) % SLOT_COUNT, 0, 14);
                pairing_field(-1, 12 % 6, (pairing_number + SLOT_COUNT - 2) % SLOT_COUNT, 0, 14);  // tag and number of slot 12
                first = owner_count;
                allowed = 0;
                for (int index = 14; index < 23; index++)
                    void'(pairing_slot(index, 1'b1, 1'b1));
            end
            default: begin
                label = $sformatf("pairing: second field lost, slot numbers step by %0d", value);
                for (int index = 0; index < 3; index++)
                    void'(pairing_slot(index, 1'b1, 1'b1));
                void'(pairing_slot(3, 1'b1, 1'b0));
                pairing_number = (pairing_number + value - 1) % SLOT_COUNT;
                first = owner_count;
                for (int index = 4; index < 16; index++)
                    void'(pairing_slot(index, 1'b1, 1'b1));
            end
        endcase
        last = owner_count;
        drain(label, 60000, 1'b1);

        // the promise itself, from the detected fields alone
        checked = 0;
        missed = 0;
        for (owner = first; owner < last; owner++)
            if (owner_clean[owner]) begin
                checked++;
                if (owner_seen[owner] != 2'b11)
                    missed++;
            end
        $display("%s: %0d of the %0d clean carrier-slots from the disturbance on have both fields detected",
                 label, checked - missed, checked);
        if (missed > allowed)
            fail($sformatf("%s: %0d clean carrier-slots after the disturbance lack a detected field, at most %0d may",
                           label, missed, allowed));
    endtask

    task automatic test_pairing();
        string cases;
        int first;
        longint block_cycles;
        for (int carrier = 0; carrier < 16; carrier++)
            set_codes(carrier, K2);
        set_globals(K2);
        apply_wait();
        attribute_on = 1'b1;

        // the block's own rate at full input rate
        pairing_base = cycle;
        pairing_period = 0;
        pairing_number = next_slot;
        first = owner_count;
        for (int index = 0; index < 10; index++)
            void'(pairing_slot(index, 1'b1, 1'b1));
        drain("pairing rate");
        block_cycles = (slot_last_soft[owner_item[first + 9]] - slot_last_soft[owner_item[first + 3]]) / 6;
        pairing_period = int'((block_cycles * 10 + 8) / 9);
        $display("pairing: the block takes %0d cycles per carrier-slot of two codes, the streams send one every %0d",
                 block_cycles, pairing_period);

        cases = "ABCD";
        void'($value$plusargs("pairing_cases=%s", cases));
        for (int n = 0; n < cases.len(); n++)
            case (cases[n])
                "A": for (int ahead = 3; ahead <= 7; ahead++)
                         pairing_case(CASE_EXTRA, ahead);
                "B": for (int gap = 8; gap <= 12; gap++)
                         pairing_case(CASE_GAP, gap);
                "C": for (int step = 8; step <= 15; step++)
                         pairing_case(CASE_JUMP, step);
                "D": for (int ahead = 1; ahead <= 3; ahead++)
                         pairing_case(CASE_STALE, ahead);
                default: fail($sformatf("pairing: unknown case %c", cases[n]));
            endcase
        drain("pairing");
        if (stray_fields > 0)
            fail($sformatf("pairing: %0d detected fields match no field sent", stray_fields));
        check_counters("pairing");
    endtask

    // MAIN
    initial begin
        for (int n = 0; n < MAX_ITEMS; n++) begin
            corr_done_cycle[n] = 0;
            slot_first_soft[n] = -1;
            slot_last_soft[n] = -1;
            slot_outcome[n] = -1;
            corr_start[n] = 0;
            mf_start[n] = 0;
            field_owner[n] = -1;
        end
        master_defaults();
        shadow_from_master();
        model_reset();
        ring_pipe[0] = '{1'b0, 1'b0, 1'b0, 1'b0, 8'h00};
        ring_pipe[1] = '{1'b0, 1'b0, 1'b0, 1'b0, 8'h00};
        #(0.001);
        load_cases();
        $display("test %s, seed %0d, clk period %0.3f ns, ring_clk offset %0.1f ns", test_name, seed, period_ns, ring_offset);
        fork
            corr_driver();
            mf_driver();
            soft_ready_driver();
        join_none

        start_run();
        case (test_name)
            "workload":     test_workload();
            "codes":        test_codes();
            "backpressure": test_backpressure();
            "corr_faults":  test_corr_faults();
            "mf_faults":    test_mf_faults();
            "core_reset":   test_core_reset();
            "apply":        test_apply();
            "resets": begin
                test_resets();
                test_snapshot();
            end
            "ring":         test_ring();
            "saturation":   test_saturation();
            "extremes":     test_extremes();
            "snapshot":     test_snapshot();
            "pairing":      test_pairing();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        wait_cycles(100);
        if (expected.size() > 0)
            fail($sformatf("%0d fields never left", expected.size()));
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", error_count);
        $finish;
    end

    // WATCHDOG
    initial begin
        string name;
        real limit_us;
        limit_us = 4000.0;
        if ($value$plusargs("test=%s", name) && (name == "pairing" || name == "resets"))
            limit_us = 8000.0;
        void'($value$plusargs("watchdog_us=%f", limit_us));
        #(limit_us * 1000.0);
        fail("watchdog");
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
