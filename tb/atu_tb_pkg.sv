// ============================================================================
// atu_tb_pkg.sv: testbench formats, codes and shared stream state
// ============================================================================

package atu_tb_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    // ========================================================================
    // Line, block and flit constants
    // ========================================================================
    localparam int          LANES           = 8;
    localparam int          BLOCK_WORDS     = 1025;
    localparam int          FLITS_PER_BLOCK = 256;
    localparam logic [31:0] MARKER_PATTERN  = 32'h9C5E_B3A7;
    localparam int          RING_ROWS       = 512;
    localparam int          FLIT_RING       = 4096;
    localparam int          HOST_SLOTS      = 64;

    localparam logic [2:0] FLIT_IDLE       = 3'd0;
    localparam logic [2:0] FLIT_STORE      = 3'd1;
    localparam logic [2:0] FLIT_CONFIG     = 3'd2;
    localparam logic [2:0] FLIT_INVALIDATE = 3'd3;
    localparam logic [2:0] FLIT_STATUS     = 3'd4;
    localparam logic [2:0] FLIT_START      = 3'd5;

    localparam logic [7:0] REG_CONTROL        = 8'h00;
    localparam logic [7:0] REG_STATUS_TARGET  = 8'h01;
    localparam logic [7:0] REG_STATUS_ADDRESS = 8'h02;

    localparam int ROW_MARKER   = 0;
    localparam int ROW_DATA     = 1;
    localparam int ROW_TRAINING = 2;

    // ========================================================================
    // Status put counters
    // ========================================================================
    localparam int CNT_BIP      = 0;
    localparam int CNT_PRBS     = 8;
    localparam int CNT_LOCK     = 16;
    localparam int CNT_FLUSH    = 24;
    localparam int CNT_CRC      = 32;
    localparam int CNT_GAPS     = 33;
    localparam int CNT_FAULT    = 34;
    localparam int CNT_PERM     = 35;
    localparam int CNT_DESKEW   = 36;
    localparam int CNT_PROTOCOL = 37;
    localparam int CNT_OVERFLOW = 38;
    localparam int COUNTERS     = 39;

    function automatic int counter_value(input logic [511:0] line, input int index);
        int lane;
        lane = index % 8;
        if (index < CNT_PRBS) return int'(line[48*lane +: 16]);
        if (index < CNT_LOCK) return int'(line[48*lane+16 +: 16]);
        if (index < CNT_FLUSH) return int'(line[48*lane+32 +: 8]);
        if (index < CNT_CRC) return int'(line[48*lane+40 +: 8]);
        case (index)
            CNT_CRC:      return int'(line[399:384]);
            CNT_GAPS:     return int'(line[415:400]);
            CNT_FAULT:    return int'(line[431:416]);
            CNT_PERM:     return int'(line[447:432]);
            CNT_DESKEW:   return int'(line[455:448]);
            CNT_PROTOCOL: return int'(line[463:456]);
            default:      return int'(line[471:464]);
        endcase
    endfunction

    function automatic string counter_name(input int index);
        if (index < CNT_PRBS) return $sformatf("lane %0d BIP errors", index % 8);
        if (index < CNT_LOCK) return $sformatf("lane %0d PRBS errors", index % 8);
        if (index < CNT_FLUSH) return $sformatf("lane %0d lock losses", index % 8);
        if (index < CNT_CRC) return $sformatf("lane %0d deskew flushes", index % 8);
        case (index)
            CNT_CRC:      return "CRC errors";
            CNT_GAPS:     return "sequence gaps";
            CNT_FAULT:    return "walk fault drops";
            CNT_PERM:     return "permission drops";
            CNT_DESKEW:   return "deskew losses";
            CNT_PROTOCOL: return "protocol errors";
            default:      return "queue overflow drops";
        endcase
    endfunction

    // ========================================================================
    // Translations
    // ========================================================================
    typedef struct packed {
        logic        fault;
        logic        write;
        logic [11:0] node;
        logic [23:0] key;
        logic [26:0] page;
    } translation_t;

    function automatic logic [34:0] page_key(input logic [7:0] window, input logic [26:0] page);
        return {window, page};
    endfunction

    // ========================================================================
    // Error reporting
    // ========================================================================
    int bench_errors;

    function automatic void bench_error(input string message);
        bench_errors++;
        $display("[%0t] ERROR %s", $time, message);
        if (bench_errors >= 20) begin
            $display("BENCH FAIL (%0d errors)", bench_errors);
            $finish;
        end
    endfunction

    // ========================================================================
    // Random numbers
    // ========================================================================
    // A private generator keeps every run reproducible from +seed alone
    logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic void random_seed(input int seed);
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
        if (random_state == 0) random_state = 1;
    endfunction

    function automatic logic [63:0] random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state;
    endfunction

    function automatic int random_range(input int low, input int high);
        if (high <= low) return low;
        return low + int'(random_word() % 64'(high - low + 1));
    endfunction

    function automatic logic [63:0] mix64(input logic [63:0] value);
        logic [63:0] z;
        z = value + 64'h9E37_79B9_7F4A_7C15;
        z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
        return z ^ (z >> 31);
    endfunction

    // Store lines carry their serial number, so a put names its own store
    function automatic logic [511:0] store_line(input int serial);
        logic [511:0] line;
        for (int k = 0; k < 8; k++) begin
            line[64*k +: 64] = mix64({32'h5A17_0000, 32'(serial)} ^ (64'(k) << 40));
        end
        line[31:0]  = 32'(serial);
        line[63:32] = ~32'(serial);
        return line;
    endfunction

    // ========================================================================
    // CRC-32 (IEEE 802.3, reflected)
    // ========================================================================
    logic [31:0] crc_table [256];
    bit          crc_table_ready;

    function automatic void crc_table_build();
        logic [31:0] c;
        for (int n = 0; n < 256; n++) begin
            c = 32'(n);
            for (int k = 0; k < 8; k++) begin
                c = c[0] ? (32'hEDB8_8320 ^ (c >> 1)) : (c >> 1);
            end
            crc_table[n] = c;
        end
        crc_table_ready = 1'b1;
    endfunction

    function automatic logic [31:0] flit_crc(input logic [2047:0] flit);
        logic [31:0] c;
        if (!crc_table_ready) crc_table_build();
        c = 32'hFFFF_FFFF;
        for (int b = 0; b < 256; b++) begin
            c = crc_table[(c[7:0] ^ flit[8*b +: 8])] ^ (c >> 8);
        end
        return ~c;
    endfunction

    // ========================================================================
    // Line coding
    // ========================================================================
    // x^58 + x^39 + 1 over a whole word. Bits 0 to 38 depend only on the
    // previous word, and the upper bits take their taps from those.
    function automatic logic [63:0] scramble_word(input logic [63:0] data, input logic [63:0] history);
        logic [63:0] partial;
        partial = data ^ (history >> 6) ^ (history >> 25);
        return partial ^ (partial << 39) ^ (partial << 58);
    endfunction

    // PRBS-31 (x^31 + x^28 + 1), continuing from the last 64 training bits
    function automatic logic [63:0] prbs_word(input logic [63:0] history);
        logic [127:0] bits;
        bits = {64'h0, history};
        for (int i = 64; i < 128; i++) begin
            bits[i] = bits[i-31] ^ bits[i-28];
        end
        return bits[127:64];
    endfunction

    function automatic logic [7:0] bip_fold(input logic [63:0] sum);
        logic [7:0] bip;
        bip = '0;
        for (int b = 0; b < 8; b++) begin
            bip ^= sum[8*b +: 8];
        end
        return bip;
    endfunction

    function automatic logic [63:0] marker_word(input logic [7:0] sequence_number, input logic [7:0] bip,
                                                input logic [2:0] lane, input logic training);
        return {12'h000, training, lane, bip, sequence_number, MARKER_PATTERN};
    endfunction

    // ========================================================================
    // Flit and packet fields
    // ========================================================================
    function automatic logic [127:0] store_slot(input logic [7:0] window, input logic [26:0] page,
                                                input logic [20:0] offset);
        logic [127:0] slot;
        slot = '0;
        slot[7:0]   = window;
        slot[34:8]  = page;
        slot[55:35] = offset;
        return slot;
    endfunction

    function automatic logic [127:0] config_slot(input logic [7:0] address, input logic [63:0] data);
        logic [127:0] slot;
        slot = '0;
        slot[7:0]    = address;
        slot[127:64] = data;
        return slot;
    endfunction

    function automatic logic [127:0] invalidate_slot(input logic [7:0] window, input logic flush);
        logic [127:0] slot;
        slot = '0;
        slot[7:0] = window;
        slot[8]   = flush;
        return slot;
    endfunction

    function automatic logic [2047:0] flit_pack(input logic [2:0] flit_type, input logic [7:0] sequence_number,
                                                input logic [2:0] slot_valid, input logic [127:0] slot0,
                                                input logic [127:0] slot1, input logic [127:0] slot2,
                                                input logic [511:0] line0, input logic [511:0] line1,
                                                input logic [511:0] line2, input bit corrupt);
        logic [2047:0] flit;
        logic [31:0]   crc;
        flit = '0;
        flit[2:0]     = flit_type;
        flit[15:8]    = sequence_number;
        flit[18:16]   = slot_valid;
        flit[255:128] = slot0;
        flit[383:256] = slot1;
        flit[511:384] = slot2;
        flit[1023:512]  = line0;
        flit[1535:1024] = line1;
        flit[2047:1536] = line2;
        crc = flit_crc(flit);
        if (corrupt) crc ^= 32'h0000_0100;
        flit[95:64] = crc;
        return flit;
    endfunction

    function automatic logic [95:0] store_header(input translation_t translation, input logic [7:0] window,
                                                 input logic [20:0] offset);
        return {4'd0, window, translation.page, offset, translation.key, translation.node};
    endfunction

    function automatic logic [127:0] walk_response(input logic [2:0] entry, input translation_t translation,
                                                   input bit fence);
        logic [127:0] response;
        response = '0;
        response[2:0]   = entry;
        response[3]     = translation.fault;
        response[4]     = translation.write;
        response[16:5]  = translation.node;
        response[40:17] = translation.key;
        response[67:41] = translation.page;
        response[127]   = fence;
        return response;
    endfunction

    // ========================================================================
    // Transmit stream shared with the lane transmitters
    // ========================================================================
    // The host side writes row t of the stream into the ring one transmit
    // period before the lane with no skew sends it.
    logic [511:0] ring_row      [RING_ROWS];
    int           ring_kind     [RING_ROWS];
    logic [7:0]   ring_sequence [RING_ROWS];
    int           ring_flit     [RING_ROWS];
    int           ring_row_slot [RING_ROWS];
    longint       rows_made;
    longint       stream_start;

    int           lane_skew       [LANES];
    int           lane_bit_offset [LANES];

    // Injected line errors, keyed by transmit word times eight plus lane
    logic [63:0]  line_flip [longint];
    logic [7:0]   bip_flip  [longint];
    bit           pause_before [longint];
    int           lane_hold    [longint];

    // Latest stream word that each lane has sent
    longint       lane_sent_word [LANES];

    // Lane clock edge at which each lane's row 3 word of a flit was complete
    // on the pins
    longint       row3_entry [FLIT_RING][LANES];

    function automatic longint lane_key(input longint word, input int lane);
        return word * 8 + longint'(lane);
    endfunction

endpackage
