// Configuration chain register, packet decode, table writes, swap and arm latching, reads and status.
module dpd_config #(
  parameter int MEM_TAPS = 3,
  parameter int LATENCY  = 169
) (
  input  logic                clk,
  input  logic                reset,
  input  logic [1:0]          inst_id,

  // CHAIN
  input  logic                cfg_in_valid,
  input  logic                cfg_in_sop,
  input  logic [15:0]         cfg_in_data,
  output logic                cfg_out_valid,
  output logic                cfg_out_sop,
  output logic [15:0]         cfg_out_data,

  // TIMEBASE
  input  logic                block_start,
  input  logic                realignment,      // in the cycle after a realigning strobe's edge
  input  logic                timebase_aligned,
  input  logic                strobe_error,
  input  logic                overflow_error,
  input  logic                short_block_error,
  output logic                block_set,

  // TABLE WRITES
  output logic                coef_write_enable,
  output logic [5:0]          coef_write_address,
  output logic [13:0]         coef_write_real,
  output logic [13:0]         coef_write_imag,
  output logic [MEM_TAPS-1:0] gain_write_enable,
  output logic [6:0]          gain_write_address,
  output logic                gain_write_set,
  output logic [13:0]         gain_write_real,
  output logic [13:0]         gain_write_imag,

  // TRAINING ENGINE
  output logic                train_arm,
  output logic                train_latch,
  output logic [7:0]          fb_delay,
  input  logic                train_busy,
  input  logic                train_done,
  input  logic [5:0]          train_lag,
  output logic                read_active,
  output logic                read_enable,
  output logic [11:0]         read_address,
  input  logic [15:0]         read_data
);

  localparam logic [2:0]  OPCODE_TABLE    = 3'd1;
  localparam logic [2:0]  OPCODE_SWAP     = 3'd2;
  localparam logic [2:0]  OPCODE_ARM      = 3'd3;
  localparam logic [2:0]  OPCODE_REGISTER = 3'd4;
  localparam logic [2:0]  OPCODE_READ     = 3'd5;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h000;
  localparam logic [11:0] ADDRESS_ERROR      = 12'h001;
  localparam logic [11:0] ADDRESS_DROP_COUNT = 12'h002;
  localparam logic [11:0] ADDRESS_LAG        = 12'h003;
  localparam logic [11:0] ADDRESS_INFO       = 12'h004;
  localparam logic [11:0] ADDRESS_FB_DELAY   = 12'h010;
  localparam logic [11:0] ADDRESS_ERROR_CLEAR = 12'h011;
  localparam logic [2:0]  SLOT_ZERO       = 3'd0;
  localparam logic [2:0]  SLOT_RAM        = 3'd1;
  localparam logic [2:0]  SLOT_STATUS     = 3'd2;
  localparam logic [2:0]  SLOT_ERROR      = 3'd3;
  localparam logic [2:0]  SLOT_DROP_COUNT = 3'd4;
  localparam logic [2:0]  SLOT_LAG        = 3'd5;
  localparam logic [2:0]  SLOT_INFO       = 3'd6;
  localparam logic [2:0]  SLOT_FB_DELAY   = 3'd7;
  localparam logic [2:0]  TABLES = 3'(MEM_TAPS);
  localparam logic [3:0]  TAPS_FIELD = 4'(MEM_TAPS);
  // The swap is latched at edge B + 2 and the gain tables switch for the DAC sample of edge B + LATENCY
  localparam logic [7:0]  DONE_COUNT = 8'(LATENCY - 3);

  // CHAIN REGISTER
  // Only a small header decode and one mux level sit between cfg_in_* and this register.
  logic        engine_busy;
  logic        answer_header;
  logic        word_continues;
  logic        read_header;
  logic        slot_next;
  logic        fill_slot;
  logic        mark_busy;
  logic [15:0] response_word;
  logic [15:0] chain_word;

  assign engine_busy = train_busy || train_arm;
  assign answer_header = cfg_in_valid && cfg_in_sop && cfg_in_data[15:13] == OPCODE_READ && !cfg_in_data[12] &&
                         cfg_in_data[11:10] == inst_id && !cfg_in_data[9] &&
                         (|cfg_in_data[8:3] || &cfg_in_data[2:1]);
  assign word_continues = cfg_in_valid && !cfg_in_sop;
  assign fill_slot = slot_next && !cfg_in_sop;
  assign mark_busy = read_header && engine_busy && !cfg_in_sop;

  always_comb begin
    chain_word = cfg_in_data;
    chain_word[9] = cfg_in_data[9] || answer_header;
    chain_word[15] = cfg_in_data[15] || mark_busy;
    if (fill_slot) begin
      chain_word = response_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_out_valid <= 1'b0;
      cfg_out_sop <= 1'b0;
    end else begin
      cfg_out_valid <= cfg_in_valid;
      cfg_out_sop <= cfg_in_valid && cfg_in_sop;
    end
  end

  always_ff @(posedge clk) begin
    cfg_out_data <= chain_word;
  end

  // CHAIN CLOCK GATE
  // The packet parser and the read tracker load only when the chain register holds a valid word, and the
  // table write data one edge later, so their clock runs in those cycles alone. The enable is a register
  // because the gate checks it at its own clock pin, ahead of the flops. The scan stage connects the
  // gate's test enable to scan_en.
  logic chain_active;
  logic chain_clk;

  always_ff @(posedge clk) begin
    chain_active <= cfg_in_valid || cfg_out_valid;
  end

  dpd_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (chain_active),
    .test_enable (1'b0),
    .gated_clk   (chain_clk)
  );

  // READ TRACKING
  // Runs on the incoming word, so that each response slot is known one cycle before it arrives.
  logic       read_live;                // the answered read has words still to come
  logic [8:0] read_remaining;           // payload words after the one in the chain register
  logic [2:0] read_pads;
  logic       read_busy;                // engine busy at the header, RAM slots read as zero

  always_ff @(posedge clk) begin
    if (reset) begin
      read_header <= 1'b0;
      read_live <= 1'b0;
      slot_next <= 1'b0;
    end else begin
      read_header <= answer_header;
      slot_next <= read_live && word_continues && read_remaining >= 9'd2 && read_pads <= 3'd1;
      if (read_header) begin
        read_live <= word_continues;
      end else if (read_live) begin
        read_live <= word_continues && read_remaining >= 9'd2;
      end
    end
  end

  always_ff @(posedge chain_clk) begin
    if (read_header) begin
      read_remaining <= cfg_out_data[8:0] - 9'd1;
      read_pads <= 3'd4;
      read_busy <= engine_busy;
    end else if (read_live) begin
      read_remaining <= read_remaining - 9'd1;
      if (read_pads != 3'd0) begin
        read_pads <= read_pads - 3'd1;
      end
    end
  end

  assign read_active = read_header || read_live;

  // READ ISSUE
  // Slot i is read four cycles ahead of its arrival: three for the engine's read and one for this mux.
  logic        read_first;
  logic        read_issue;
  logic [11:0] next_read_address;
  logic        next_in_ram;
  logic        current_in_ram;
  logic [2:0]  current_kind;
  logic [2:0]  slot_kind_1;
  logic [2:0]  slot_kind_2;
  logic [2:0]  slot_kind_3;

  assign read_first = read_pads == 3'd4;
  assign next_read_address = read_first ? cfg_out_data[11:0] : read_address + 12'd1;
  assign read_issue = read_live && word_continues && read_remaining >= 9'd5 && !read_busy;
  assign next_in_ram = next_read_address[11:10] == 2'b01 || next_read_address[11:9] == 3'b100;
  assign current_in_ram = read_address[11:10] == 2'b01 || read_address[11:9] == 3'b100;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= read_issue && next_in_ram;
    end
  end

  always_ff @(posedge chain_clk) begin
    if (read_live) begin
      read_address <= next_read_address;
    end
  end

  always_comb begin
    case (read_address)
      ADDRESS_STATUS:     current_kind = SLOT_STATUS;
      ADDRESS_ERROR:      current_kind = SLOT_ERROR;
      ADDRESS_DROP_COUNT: current_kind = SLOT_DROP_COUNT;
      ADDRESS_LAG:        current_kind = SLOT_LAG;
      ADDRESS_INFO:       current_kind = SLOT_INFO;
      ADDRESS_FB_DELAY:   current_kind = SLOT_FB_DELAY;
      default:            current_kind = (current_in_ram && !read_busy) ? SLOT_RAM : SLOT_ZERO;
    endcase
  end

  always_ff @(posedge clk) begin
    slot_kind_1 <= current_kind;
    slot_kind_2 <= slot_kind_1;
    slot_kind_3 <= slot_kind_2;
  end

  // RESPONSE
  // A register slot carries the value held in the cycle in which the slot passes.
  logic [5:0] error_flags;
  logic [7:0] drop_count;
  logic       status_pending;
  logic       status_set;

  always_comb begin
    case (slot_kind_3)
      SLOT_RAM:        response_word = read_data;
      SLOT_STATUS:     response_word = {11'd0, timebase_aligned, train_done, engine_busy, status_pending, status_set};
      SLOT_ERROR:      response_word = {10'd0, error_flags};
      SLOT_DROP_COUNT: response_word = {8'd0, drop_count};
      SLOT_LAG:        response_word = {{10{train_lag[5]}}, train_lag};
      SLOT_INFO:       response_word = {4'd0, TAPS_FIELD, 6'd0, inst_id};
      SLOT_FB_DELAY:   response_word = {8'd0, fb_delay};
      default:         response_word = 16'd0;
    endcase
  end

  // PACKET PARSER
  // Works on the chain register, one cycle after each word was sampled.
  logic        packet_open;
  logic [8:0]  packet_remaining;
  logic        packet_relevant;          // addressed here, with a known opcode
  logic [2:0]  packet_opcode;
  logic        packet_length_ok;
  logic [1:0]  packet_position;
  logic [2:0]  packet_table;
  logic [11:0] packet_address;
  logic [13:0] packet_second;
  logic        header_word;
  logic        payload_word;
  logic        stray_word;
  logic        packet_cut;
  logic [2:0]  header_opcode;
  logic [8:0]  header_length;
  logic        header_relevant;
  logic        header_length_ok;
  logic        header_last;
  logic        payload_last;
  logic        packet_end;
  logic        end_relevant;
  logic [2:0]  end_opcode;
  logic        end_length_ok;
  logic        table_ok;
  logic        end_good;
  logic        end_bad;
  logic        cut_counted;

  assign header_word = cfg_out_valid && cfg_out_sop;
  assign payload_word = cfg_out_valid && !cfg_out_sop && packet_open;
  assign stray_word = cfg_out_valid && !cfg_out_sop && !packet_open;
  assign packet_cut = packet_open && !payload_word;
  assign header_opcode = cfg_out_data[15:13];
  assign header_length = cfg_out_data[8:0];
  assign header_relevant = (cfg_out_data[12] || cfg_out_data[11:10] == inst_id) &&
                           header_opcode >= OPCODE_TABLE && header_opcode <= OPCODE_READ;

  always_comb begin
    case (header_opcode)
      OPCODE_TABLE:    header_length_ok = header_length == 9'd3;
      OPCODE_SWAP:     header_length_ok = header_length == 9'd1;
      OPCODE_ARM:      header_length_ok = header_length == 9'd0;
      OPCODE_REGISTER: header_length_ok = header_length == 9'd2;
      default:         header_length_ok = header_length >= 9'd6;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_open <= 1'b0;
    end else if (header_word) begin
      packet_open <= header_length != 9'd0;
    end else if (payload_last || !cfg_out_valid) begin
      packet_open <= 1'b0;
    end
  end

  always_ff @(posedge chain_clk) begin
    if (header_word) begin
      packet_remaining <= header_length;
      packet_relevant <= header_relevant;
      packet_opcode <= header_opcode;
      packet_length_ok <= header_length_ok;
      packet_position <= 2'd0;
    end else if (payload_word) begin
      packet_remaining <= packet_remaining - 9'd1;
      if (packet_position != 2'd2) begin
        packet_position <= packet_position + 2'd1;
      end
      if (packet_position == 2'd0) begin
        packet_table <= cfg_out_data[15:13];
        packet_address <= cfg_out_data[11:0];
      end
      if (packet_position == 2'd1) begin
        packet_second <= cfg_out_data[13:0];
      end
    end
  end

  // Packet end and its checks
  assign header_last = header_word && header_length == 9'd0;
  assign payload_last = payload_word && packet_remaining == 9'd1;
  assign packet_end = header_last || payload_last;
  assign end_relevant = header_last ? header_relevant : packet_relevant;
  assign end_opcode = header_last ? header_opcode : packet_opcode;
  assign end_length_ok = header_last ? header_length_ok : packet_length_ok;
  assign table_ok = (packet_table == 3'd0) ? packet_address[6:5] == 2'd0 : packet_table <= TABLES;
  assign end_good = packet_end && end_relevant && end_length_ok && (end_opcode != OPCODE_TABLE || table_ok);
  assign end_bad = packet_end && end_relevant && !(end_length_ok && (end_opcode != OPCODE_TABLE || table_ok));
  assign cut_counted = packet_cut && packet_relevant;

  // Requests
  logic table_request;
  logic swap_request;
  logic arm_request;
  logic register_request;
  logic swap_busy;
  logic table_accept;
  logic swap_accept;
  logic arm_accept;
  logic write_dropped;
  logic arm_dropped;

  assign table_request = end_good && end_opcode == OPCODE_TABLE;
  assign swap_request = end_good && end_opcode == OPCODE_SWAP;
  assign arm_request = end_good && end_opcode == OPCODE_ARM;
  assign register_request = end_good && end_opcode == OPCODE_REGISTER;
  assign table_accept = table_request && !swap_busy;
  assign swap_accept = swap_request && !swap_busy;
  assign arm_accept = arm_request && !engine_busy;
  assign write_dropped = (table_request || swap_request) && swap_busy;
  assign arm_dropped = arm_request && engine_busy;

  // REGISTERS
  logic       error_clear;
  logic [5:0] error_clear_mask;
  logic [5:0] error_events;
  logic [1:0] drop_increment;
  logic [7:0] drop_base;
  logic [8:0] drop_sum;

  assign error_clear = register_request && packet_address == ADDRESS_ERROR_CLEAR;
  assign error_clear_mask = error_clear ? cfg_out_data[5:0] : 6'd0;
  assign error_events = {end_bad || cut_counted || stray_word, arm_dropped, write_dropped,
                         short_block_error, overflow_error, strobe_error};
  assign drop_increment = {1'b0, end_bad} + {1'b0, cut_counted} + {1'b0, stray_word};
  assign drop_base = error_clear_mask[5] ? 8'd0 : drop_count;
  assign drop_sum = {1'b0, drop_base} + {7'd0, drop_increment};

  always_ff @(posedge clk) begin
    if (reset) begin
      fb_delay <= 8'd0;
      error_flags <= 6'd0;
      drop_count <= 8'd0;
    end else begin
      if (register_request && packet_address == ADDRESS_FB_DELAY) begin
        fb_delay <= cfg_out_data[7:0];
      end
      error_flags <= (error_flags & ~error_clear_mask) | error_events;
      drop_count <= drop_sum[8] ? 8'hFF : drop_sum[7:0];
    end
  end

  // SWAP
  // A realignment completes a latched swap, and latches and completes a waiting one that may use it, at the
  // realignment's edge + 1. Every sample of the old epoch is discarded, so no block can see a mix of sets.
  logic [2:0] wait_cycles;
  logic       swap_waiting;
  logic       swap_target;
  logic [2:0] swap_count;
  logic       swap_latched;
  logic       latched_set;
  logic [7:0] done_count;
  logic       swap_finishing;
  logic       active_set;
  logic       swap_eligible;
  logic       swap_latch;
  logic       swap_done;
  logic       swap_complete;
  logic       swap_new_set;

  // A request ending at edge e is seen here at e + 1 and may use boundaries from e + 4 - inst_id on
  assign wait_cycles = 3'd4 - {1'b0, inst_id};
  assign swap_eligible = swap_waiting && swap_count == 3'd0;
  assign swap_latch = block_start && swap_eligible;
  assign swap_done = swap_latched && done_count == 8'd0;
  assign swap_complete = realignment && (swap_latched || (swap_waiting && swap_count <= 3'd1));
  assign swap_new_set = swap_latched ? latched_set : swap_target;
  assign swap_busy = swap_waiting || swap_latched || swap_finishing;
  assign block_set = swap_eligible ? swap_target : latched_set;
  assign status_pending = (swap_waiting || swap_latched) && !swap_complete;
  assign status_set = swap_complete ? swap_new_set : active_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      swap_waiting <= 1'b0;
      swap_latched <= 1'b0;
      swap_finishing <= 1'b0;
      latched_set <= 1'b0;
      active_set <= 1'b0;
    end else begin
      swap_finishing <= swap_done && !swap_complete;
      if (swap_latch) begin
        swap_waiting <= 1'b0;
        swap_latched <= 1'b1;
        latched_set <= swap_target;
      end
      if (swap_done) begin
        swap_latched <= 1'b0;
        active_set <= latched_set;
      end
      if (swap_complete) begin
        swap_waiting <= 1'b0;
        swap_latched <= 1'b0;
        latched_set <= swap_new_set;
        active_set <= swap_new_set;
      end
      if (swap_accept) begin
        swap_waiting <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (swap_accept) begin
      swap_target <= cfg_out_data[0];
      swap_count <= wait_cycles;
    end else if (swap_count != 3'd0) begin
      swap_count <= swap_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (swap_latch) begin
      done_count <= DONE_COUNT;
    end else if (done_count != 8'd0) begin
      done_count <= done_count - 8'd1;
    end
  end

  // CAPTURE ARM
  logic       arm_waiting;
  logic [2:0] arm_count;

  assign train_latch = block_start && arm_waiting && arm_count == 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      train_arm <= 1'b0;
      arm_waiting <= 1'b0;
    end else begin
      train_arm <= arm_accept;
      if (train_latch) begin
        arm_waiting <= 1'b0;
      end
      if (arm_accept) begin
        arm_waiting <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arm_accept) begin
      arm_count <= wait_cycles;
    end else if (arm_count != 3'd0) begin
      arm_count <= arm_count - 3'd1;
    end
  end

  // TABLE WRITES
  // The write goes to the shadow half. The enables have no reset, so that a table write whose last word
  // is sampled in the edge before the internal reset acts is still applied, as the tables survive a reset.
  logic [6:0]  write_index;
  logic        write_set;
  logic [13:0] write_real;
  logic [13:0] write_imag;

  always_ff @(posedge clk) begin
    coef_write_enable <= table_accept && packet_table == 3'd0;
    for (int m = 0; m < MEM_TAPS; m++) begin
      gain_write_enable[m] <= table_accept && packet_table == 3'(m + 1);
    end
  end

  always_ff @(posedge chain_clk) begin
    write_index <= packet_address[6:0];
    write_real <= packet_second;
  end

  always_ff @(posedge clk) begin
    write_set <= !active_set;
    write_imag <= cfg_out_data[13:0];
  end

  assign coef_write_address = {write_set, write_index[4:0]};
  assign coef_write_real = write_real;
  assign coef_write_imag = write_imag;
  assign gain_write_address = write_index;
  assign gain_write_set = write_set;
  assign gain_write_real = write_real;
  assign gain_write_imag = write_imag;

endmodule
