// Candidate constrainer. A candidate passes the port register, the region
// address and differences, the map address register, the macro access, the
// map capture, the field select, the quotient multiply, the rounding, k x p,
// and the sum with its range check into the output register, nine edges in
// all. The front stages wait on a lost map cycle, the stages from the macro
// access on move together unless the output buffer is full, and vec_ready
// reaches only the output register and its buffer. Wide registers that hold
// take a gated clock instead of a multiplexer.

module constrainer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        bist_hold,
    input  wire        cfg_constrain_en,

    input  wire        cand_valid,
    output reg         cand_ready,
    input  wire [20:0] cand_vector,
    input  wire [20:0] cand_pred,
    input  wire [14:0] cand_block,

    output reg         vec_valid,
    input  wire        vec_ready,
    output reg  [20:0] vec_vector,
    output reg  [14:0] vec_block,
    output reg         vec_replaced,

    input  wire        map_valid,
    input  wire [6:0]  map_cols,
    input  wire [5:0]  map_rows,
    input  wire        map_swap,
    input  wire [6:0]  map_swap_cols,
    input  wire [5:0]  map_swap_rows,
    input  wire        map_clear,
    output wire        cr_req,
    output wire [9:0]  cr_word,
    input  wire        cr_gnt,
    input  wire [59:0] cr_data,

    output reg         evt_replaced,
    output wire        units_idle
);

    function [17:0] period_of;
        input [5:0] scale;
        begin
            case (scale)
                6'd2: period_of = 18'd131072;
                6'd3: period_of = 18'd87381;
                6'd4: period_of = 18'd65536;
                6'd5: period_of = 18'd52429;
                6'd6: period_of = 18'd43691;
                6'd7: period_of = 18'd37449;
                6'd8: period_of = 18'd32768;
                6'd9: period_of = 18'd29127;
                6'd10: period_of = 18'd26214;
                6'd11: period_of = 18'd23831;
                6'd12: period_of = 18'd21845;
                6'd13: period_of = 18'd20165;
                6'd14: period_of = 18'd18725;
                6'd15: period_of = 18'd17476;
                6'd16: period_of = 18'd16384;
                6'd17: period_of = 18'd15420;
                6'd18: period_of = 18'd14564;
                6'd19: period_of = 18'd13797;
                6'd20: period_of = 18'd13107;
                6'd21: period_of = 18'd12483;
                6'd22: period_of = 18'd11916;
                6'd23: period_of = 18'd11398;
                6'd24: period_of = 18'd10923;
                6'd25: period_of = 18'd10486;
                6'd26: period_of = 18'd10082;
                6'd27: period_of = 18'd9709;
                6'd28: period_of = 18'd9362;
                6'd29: period_of = 18'd9039;
                6'd30: period_of = 18'd8738;
                6'd31: period_of = 18'd8456;
                6'd32: period_of = 18'd8192;
                default: period_of = 18'd0;
            endcase
        end
    endfunction

    // Port register
    reg        port_valid;
    reg [20:0] port_vector;
    reg [20:0] port_pred;
    reg [14:0] port_block;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= cand_valid & cand_ready;
        end
    end

    always @(posedge clk) begin
        port_vector <= cand_vector;
        port_pred <= cand_pred;
        port_block <= cand_block;
    end

    // Input buffer
    reg  [1:0]  entry_count;
    reg  [56:0] entry_first;
    reg  [56:0] entry_second;
    wire        region_take;

    wire [56:0] port_entry = {port_pred, port_vector, port_block};
    wire        entry_waiting = entry_count != 2'd0;
    wire [56:0] next_entry = entry_waiting ? entry_first : port_entry;
    wire        next_valid = entry_waiting | port_valid;
    wire        entry_pop = entry_waiting & region_take;
    wire        entry_push = port_valid & (entry_waiting | ~region_take);
    wire [1:0]  entry_count_next = entry_count + {1'b0, entry_push} - {1'b0, entry_pop};

    wire entry_shift = entry_pop & (entry_count == 2'd2);
    wire entry_first_load = entry_shift | (entry_push & (~entry_waiting | entry_pop));
    wire entry_second_load = entry_push & ~entry_pop & (entry_count == 2'd1);
    wire entry_first_clock;
    wire entry_second_clock;

    clock_gate u_entry_first_gate (
        .clk     (clk),
        .enable  (entry_first_load),
        .scan_en (scan_en),
        .gclk    (entry_first_clock)
    );

    clock_gate u_entry_second_gate (
        .clk     (clk),
        .enable  (entry_second_load),
        .scan_en (scan_en),
        .gclk    (entry_second_clock)
    );

    always @(posedge entry_first_clock) begin
        entry_first <= entry_shift ? entry_second : port_entry;
    end

    always @(posedge entry_second_clock) begin
        entry_second <= port_entry;
    end

    // cand_ready is decided a cycle ahead, so it counts the port register as
    // full whenever the port was ready. Two entries then cover the candidate
    // already in the port register and the one arriving behind it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_count <= 2'd0;
            cand_ready <= 1'b0;
        end else begin
            entry_count <= entry_count_next;
            cand_ready <= ~bist_hold & ((entry_count_next == 2'd0) | ((entry_count_next == 2'd1) & ~cand_ready));
        end
    end

    // Region address and differences
    reg        region_valid;
    reg [14:0] region_block;
    reg [20:0] region_vector;
    reg [11:0] region_dx;
    reg [10:0] region_dy;
    wire       address_take;

    wire [20:0] next_pred = next_entry[56:36];
    wire [20:0] next_vector = next_entry[35:15];
    wire [14:0] next_block = next_entry[14:0];

    assign region_take = ~region_valid | address_take;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            region_valid <= 1'b0;
        end else if (region_take) begin
            region_valid <= next_valid;
        end
    end

    wire region_clock;

    clock_gate u_region_gate (
        .clk     (clk),
        .enable  (region_take),
        .scan_en (scan_en),
        .gclk    (region_clock)
    );

    always @(posedge region_clock) begin
        region_block <= next_block;
        region_vector <= next_vector;
        region_dx <= {next_pred[10], next_pred[10:0]} - {next_vector[10], next_vector[10:0]};
        region_dy <= {next_pred[20], next_pred[20:11]} - {next_vector[20], next_vector[20:11]};
    end

    // Map address register
    reg        address_valid;
    reg        address_need;
    reg [9:0]  address_word;
    reg [2:0]  address_field;
    reg [14:0] address_block;
    reg [20:0] address_vector;
    reg [11:0] address_dx;
    reg [10:0] address_dy;
    wire       advance;

    wire [6:0] region_column = region_block[7:1];
    wire [3:0] region_word_column;
    wire [2:0] region_word_column_unused;
    wire [2:0] region_field;
    wire [3:0] region_field_unused;

    assign {region_word_column_unused, region_word_column} = region_column / 7'd5;
    assign {region_field_unused, region_field} = region_column % 7'd5;

    // The size check is registered against the map state that the next edge
    // leaves, so a swap or a clear never makes it stale and the read is made
    // at once, with the size and the code from one map.
    wire       next_map_valid = ~map_clear & (map_swap | map_valid);
    wire [6:0] next_map_cols = map_swap ? map_swap_cols : map_cols;
    wire [5:0] next_map_rows = map_swap ? map_swap_rows : map_rows;

    wire region_inside = (region_block[14:9] < next_map_rows) & (region_column < next_map_cols);
    wire address_inside = (address_block[14:9] < next_map_rows) & (address_block[7:1] < next_map_cols);
    wire address_go = address_valid & advance & (~address_need | cr_gnt);

    assign address_take = ~address_valid | address_go;
    assign cr_req = address_valid & address_need & advance;
    assign cr_word = address_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_valid <= 1'b0;
        end else if (address_take) begin
            address_valid <= region_valid;
        end
    end

    wire address_clock;

    clock_gate u_address_gate (
        .clk     (clk),
        .enable  (address_take),
        .scan_en (scan_en),
        .gclk    (address_clock)
    );

    always @(posedge clk) begin
        address_need <= cfg_constrain_en & next_map_valid & (address_take ? region_inside : address_inside);
    end

    always @(posedge address_clock) begin
        address_word <= {region_block[14:9], region_word_column};
        address_field <= region_field;
        address_block <= region_block;
        address_vector <= region_vector;
        address_dx <= region_dx;
        address_dy <= region_dy;
    end

    // Macro access and map capture
    reg        access_valid;
    reg        access_need;
    reg [2:0]  access_field;
    reg [14:0] access_block;
    reg [20:0] access_vector;
    reg [11:0] access_dx;
    reg [10:0] access_dy;
    reg        capture_valid;
    reg        capture_need;
    reg [2:0]  capture_field;
    reg [14:0] capture_block;
    reg [20:0] capture_vector;
    reg [11:0] capture_dx;
    reg [10:0] capture_dy;

    wire back_clock;

    clock_gate u_back_gate (
        .clk     (clk),
        .enable  (advance),
        .scan_en (scan_en),
        .gclk    (back_clock)
    );

    always @(posedge back_clock) begin
        access_need <= address_need;
        access_field <= address_field;
        access_block <= address_block;
        access_vector <= address_vector;
        access_dx <= address_dx;
        access_dy <= address_dy;
        capture_need <= access_need;
        capture_field <= access_field;
        capture_block <= access_block;
        capture_vector <= access_vector;
        capture_dx <= access_dx;
        capture_dy <= access_dy;
    end

    // Field select
    reg        select_valid;
    reg        select_conf_x;
    reg        select_conf_y;
    reg [5:0]  select_scale_x;
    reg [5:0]  select_scale_y;
    reg [14:0] select_block;
    reg [20:0] select_vector;
    reg [11:0] select_dx;
    reg [10:0] select_dy;
    reg [11:0] fresh_code;
    reg        code_saved;
    reg [11:0] saved_code;

    always @(*) begin
        case (capture_field)
            3'd0: fresh_code = cr_data[11:0];
            3'd1: fresh_code = cr_data[23:12];
            3'd2: fresh_code = cr_data[35:24];
            3'd3: fresh_code = cr_data[47:36];
            default: fresh_code = cr_data[59:48];
        endcase
    end

    // A stalled capture stage keeps its own code, because the next
    // candidate's word can land in the capture register behind it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_saved <= 1'b0;
        end else begin
            code_saved <= ~advance & capture_valid;
        end
    end

    always @(posedge clk) begin
        if (~code_saved) begin
            saved_code <= fresh_code;
        end
    end

    wire [11:0] capture_code = code_saved ? saved_code : fresh_code;

    always @(posedge back_clock) begin
        select_conf_x <= capture_need & capture_code[11] & (capture_code[10:6] != 5'd0);
        select_conf_y <= capture_need & capture_code[5] & (capture_code[4:0] != 5'd0);
        select_scale_x <= {1'b0, capture_code[10:6]} + 6'd1;
        select_scale_y <= {1'b0, capture_code[4:0]} + 6'd1;
        select_block <= capture_block;
        select_vector <= capture_vector;
        select_dx <= capture_dx;
        select_dy <= capture_dy;
    end

    // Quotient multiply
    reg        quotient_valid;
    reg        quotient_conf_x;
    reg        quotient_conf_y;
    reg [16:0] quotient_x;
    reg [15:0] quotient_y;
    reg [5:0]  quotient_scale_x;
    reg [5:0]  quotient_scale_y;
    reg [14:0] quotient_block;
    reg [20:0] quotient_vector;

    wire [18:0] quotient_x_full = $signed(select_dx) * $signed({1'b0, select_scale_x});
    wire [17:0] quotient_y_full = $signed(select_dy) * $signed({1'b0, select_scale_y});
    wire [1:0]  quotient_x_unused = quotient_x_full[18:17];
    wire [1:0]  quotient_y_unused = quotient_y_full[17:16];

    always @(posedge back_clock) begin
        quotient_conf_x <= select_conf_x;
        quotient_conf_y <= select_conf_y;
        quotient_x <= quotient_x_full[16:0];
        quotient_y <= quotient_y_full[15:0];
        quotient_scale_x <= select_scale_x;
        quotient_scale_y <= select_scale_y;
        quotient_block <= select_block;
        quotient_vector <= select_vector;
    end

    // Rounding
    reg        round_valid;
    reg        round_conf_x;
    reg        round_conf_y;
    reg [9:0]  round_k_x;
    reg [8:0]  round_k_y;
    reg [17:0] round_period_x;
    reg [17:0] round_period_y;
    reg [14:0] round_block;
    reg [20:0] round_vector;

    wire [9:0] k_x;
    wire [7:0] k_x_unused;
    wire [8:0] k_y;
    wire [7:0] k_y_unused;

    assign {k_x, k_x_unused} = {quotient_x[16], quotient_x} + 18'd128;
    assign {k_y, k_y_unused} = {quotient_y[15], quotient_y} + 17'd128;

    always @(posedge back_clock) begin
        round_conf_x <= quotient_conf_x;
        round_conf_y <= quotient_conf_y;
        round_k_x <= k_x;
        round_k_y <= k_y;
        round_period_x <= period_of(quotient_scale_x);
        round_period_y <= period_of(quotient_scale_y);
        round_block <= quotient_block;
        round_vector <= quotient_vector;
    end

    // k x p
    reg        product_valid;
    reg        product_conf_x;
    reg        product_conf_y;
    reg [13:0] product_x;
    reg [12:0] product_y;
    reg [14:0] product_block;
    reg [20:0] product_vector;

    wire [28:0] product_x_full = $signed(round_k_x) * $signed({1'b0, round_period_x});
    wire [27:0] product_y_full = $signed(round_k_y) * $signed({1'b0, round_period_y});
    wire [14:0] product_x_unused = {product_x_full[28:23], product_x_full[8:0]};
    wire [14:0] product_y_unused = {product_y_full[27:22], product_y_full[8:0]};

    always @(posedge back_clock) begin
        product_conf_x <= round_conf_x;
        product_conf_y <= round_conf_y;
        product_x <= product_x_full[22:9];
        product_y <= product_y_full[21:9];
        product_block <= round_block;
        product_vector <= round_vector;
    end

    // Back stage valids
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            capture_valid <= 1'b0;
            select_valid <= 1'b0;
            quotient_valid <= 1'b0;
            round_valid <= 1'b0;
            product_valid <= 1'b0;
        end else if (advance) begin
            access_valid <= address_go;
            capture_valid <= access_valid;
            select_valid <= capture_valid;
            quotient_valid <= select_valid;
            round_valid <= quotient_valid;
            product_valid <= round_valid;
        end
    end

    // Sum and range check
    wire [10:0] vector_x = product_vector[10:0];
    wire [9:0]  vector_y = product_vector[20:11];

    // Bit 9 of the product is the +512 of the rounding, added as a carry.
    wire [12:0] sum_x = {{2{vector_x[10]}}, vector_x} + product_x[13:1] + {12'd0, product_x[0]};
    wire [11:0] sum_y = {{2{vector_y[9]}}, vector_y} + product_y[12:1] + {11'd0, product_y[0]};

    wire x_fits = (sum_x[12:10] == 3'b000) | (sum_x[12:10] == 3'b111);
    wire y_fits = (sum_y[11:9] == 3'b000) | (sum_y[11:9] == 3'b111);
    wire out_of_range = (product_conf_x & ~x_fits) | (product_conf_y & ~y_fits);
    wire result_replaced = (product_conf_x | product_conf_y) & ~out_of_range;

    wire [10:0] result_x = (result_replaced & product_conf_x) ? sum_x[10:0] : vector_x;
    wire [9:0]  result_y = (result_replaced & product_conf_y) ? sum_y[9:0] : vector_y;
    wire [36:0] result = {result_replaced, result_y, result_x, product_block};

    // Output register and buffer
    reg  [1:0]  hold_count;
    reg  [36:0] hold_first;
    reg  [36:0] hold_second;

    assign advance = hold_count != 2'd2;

    wire result_valid = advance & product_valid;
    wire out_free = ~vec_valid | vec_ready;
    wire hold_waiting = hold_count != 2'd0;
    wire hold_pop = hold_waiting & out_free;
    wire hold_push = result_valid & (hold_waiting | ~out_free);

    wire hold_shift = hold_pop & (hold_count == 2'd2);
    wire hold_first_load = hold_shift | (hold_push & (~hold_waiting | hold_pop));
    wire hold_second_load = hold_push & ~hold_pop & (hold_count == 2'd1);
    wire hold_first_clock;
    wire hold_second_clock;
    wire output_clock;

    clock_gate u_hold_first_gate (
        .clk     (clk),
        .enable  (hold_first_load),
        .scan_en (scan_en),
        .gclk    (hold_first_clock)
    );

    clock_gate u_hold_second_gate (
        .clk     (clk),
        .enable  (hold_second_load),
        .scan_en (scan_en),
        .gclk    (hold_second_clock)
    );

    clock_gate u_output_gate (
        .clk     (clk),
        .enable  (out_free),
        .scan_en (scan_en),
        .gclk    (output_clock)
    );

    always @(posedge hold_first_clock) begin
        hold_first <= hold_shift ? hold_second : result;
    end

    always @(posedge hold_second_clock) begin
        hold_second <= result;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_count <= 2'd0;
            vec_valid <= 1'b0;
            evt_replaced <= 1'b0;
        end else begin
            hold_count <= hold_count + {1'b0, hold_push} - {1'b0, hold_pop};
            if (out_free) begin
                vec_valid <= hold_waiting | result_valid;
            end
            evt_replaced <= vec_valid & vec_ready & vec_replaced;
        end
    end

    always @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
            vec_replaced <= 1'b0;
            vec_vector <= 21'd0;
            vec_block <= 15'd0;
        end else begin
            {vec_replaced, vec_vector, vec_block} <= hold_waiting ? hold_first : result;
        end
    end

    assign units_idle = ~cand_ready & ~port_valid & ~entry_waiting & ~region_valid & ~address_valid & ~access_valid & ~capture_valid & ~select_valid & ~quotient_valid & ~round_valid & ~product_valid & ~hold_waiting & ~vec_valid;

endmodule
