// ============================================================================
// atu_xlate.sv: translation core of the top level
// ============================================================================

module atu_xlate (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         lookup_rst_n,
    input  logic         scan_en,

    // Flits from the front
    input  logic         flit_row0_valid,
    input  logic [511:0] flit_row0,
    input  logic         flit_line_valid,
    input  logic [1:0]   flit_line_index,
    input  logic [511:0] flit_line,
    input  logic         flit_accept,
    input  logic         flit_discard,
    input  logic         lost_flush,
    input  logic [39:0]  front_counts,
    input  logic [383:0] lane_counts,
    output logic [1:0]   slot_return,

    // East port
    output logic         put_valid,
    output logic [95:0]  put_header,
    output logic [511:0] put_line,
    input  logic         put_credit,
    input  logic         grant_open,

    // Walk ports
    output logic         walk_req_valid,
    output logic [63:0]  walk_req,
    input  logic         walk_req_ready,
    input  logic         walk_rsp_valid,
    input  logic [127:0] walk_rsp,
    output logic         walk_rsp_ready
);

    // Events
    logic         event_flush;
    logic         event_invalidate;
    logic [7:0]   event_window;
    logic [255:0] window_pending;

    // Slot results
    logic [1:0]   next_select;
    logic [1:0]   ahead_select;
    logic [2:0]   next_op;
    logic         next_used;
    logic         next_flag;
    logic [7:0]   compare_key;
    logic [26:0]  compare_page;
    logic [7:0]   slot_key;
    logic [47:0]  slot_data;
    logic         slot_hit;
    logic         slot_kill;
    logic [63:0]  slot_translation;
    logic [9:0]   slot_status;
    logic [511:0] slot_line;

    // Macro sharing
    logic         install_read_request;
    logic         install_write_request;
    logic [7:0]   install_set;
    logic [1:0]   install_way;
    logic [1:0][26:0] install_tag;
    logic [1:0][63:0] install_entry;
    logic         install_grant;
    logic         install_touch_pending;
    logic         sweep_read_request;
    logic [7:0]   sweep_set;
    logic         sweep_grant;
    logic         clear_valid;
    logic [7:0]   clear_set;
    logic [3:0]   clear_mask;
    logic         read_install;
    logic         read_sweep;
    logic [7:0]   read_set;
    logic [107:0] read_tags;
    logic [3:0]   read_valid;
    logic [5:0]   read_lru;
    logic         touch_valid;
    logic [7:0]   touch_set;
    logic [1:0]   touch_way;

    // Walk table
    logic         issue_store;
    logic         miss_valid;
    logic [7:0]   miss_window;
    logic [26:0]  miss_page;
    logic         miss_has_entry;
    logic [2:0]   miss_entry;
    logic         grant_request;
    logic [7:0]   grant_window;
    logic [26:0]  grant_page;
    logic         grant_head;
    logic         grant_done;
    logic [2:0]   grant_entry;
    logic         head_arrived;
    logic         head_fault;
    logic [63:0]  head_translation;
    logic         head_release;
    logic [7:0]   install_pending;
    logic [7:0]   entry_stale;
    logic [2:0]   install_select;
    logic [7:0][7:0]  window_table;
    logic [7:0][26:0] page_table;
    logic [7:0][63:0] translation_table;
    logic         install_done;

    // Replay queue
    logic         queue_write;
    logic         write_store;
    logic         write_miss;
    logic         write_waiting;
    logic [2:0]   write_entry;
    logic [7:0]   write_window;
    logic [127:0] write_header;
    logic [511:0] write_line;
    logic         window_queued;
    logic         queue_full;
    logic         queue_empty;
    logic         waiting_any;
    logic         head_miss;
    logic         head_waiting;
    logic [2:0]   head_entry;
    logic         head_steady;
    logic         head_data_ok;
    logic [127:0] head_header;
    logic [511:0] head_line;
    logic         head_leave;

    // Configuration and status
    logic         config_write;
    logic [7:0]   config_address;
    logic [47:0]  config_data;
    logic         config_unlisted;
    logic         cache_enable;
    logic [35:0]  status_target;
    logic [47:0]  status_address;
    logic [511:0] status_line;
    logic         fault_drop;
    logic [1:0]   permission_drops;
    logic         protocol_error;
    logic         overflow_drop;

    // Verdicts arrive one at a time
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(flit_accept && flit_discard));
        end
    end

    // A steady head's registered translation is that of its walk entry
    always_ff @(posedge clk) begin
        if (rst_n && !queue_empty && head_miss && !head_waiting && head_steady && head_arrived) begin
            assert (head_translation == translation_table[head_entry]);
        end
    end

    // ========================================================================
    // Lookup and cache
    // ========================================================================

    atu_lookup u_lookup (
        .clk                   (clk),
        .rst_n                 (lookup_rst_n),
        .scan_en               (scan_en),
        .row0_valid            (flit_row0_valid),
        .row0                  (flit_row0),
        .window_pending        (window_pending),
        .event_flush           (event_flush),
        .event_invalidate      (event_invalidate),
        .event_window          (event_window),
        .install_read_request  (install_read_request),
        .install_write_request (install_write_request),
        .install_set           (install_set),
        .install_way           (install_way),
        .install_tag           (install_tag),
        .install_entry         (install_entry),
        .install_grant         (install_grant),
        .install_touch_pending (install_touch_pending),
        .sweep_read_request    (sweep_read_request),
        .sweep_set             (sweep_set),
        .sweep_grant           (sweep_grant),
        .clear_valid           (clear_valid),
        .clear_set             (clear_set),
        .clear_mask            (clear_mask),
        .read_install          (read_install),
        .read_sweep            (read_sweep),
        .read_set              (read_set),
        .read_tags             (read_tags),
        .read_valid            (read_valid),
        .read_lru              (read_lru),
        .touch_valid           (touch_valid),
        .touch_set             (touch_set),
        .touch_way             (touch_way),
        .next_select           (next_select),
        .ahead_select          (ahead_select),
        .next_op               (next_op),
        .next_used             (next_used),
        .next_flag             (next_flag),
        .compare_key           (compare_key),
        .compare_page          (compare_page),
        .result_key            (slot_key),
        .result_data           (slot_data),
        .result_hit            (slot_hit),
        .result_kill           (slot_kill),
        .result_translation    (slot_translation),
        .result_status         (slot_status)
    );

    atu_install u_install (
        .clk               (clk),
        .rst_n             (rst_n),
        .install_pending   (install_pending),
        .entry_stale       (entry_stale),
        .select_entry      (install_select),
        .window_table      (window_table),
        .page_table        (page_table),
        .translation_table (translation_table),
        .done              (install_done),
        .event_flush       (event_flush),
        .event_invalidate  (event_invalidate),
        .event_window      (event_window),
        .cache_enable      (cache_enable),
        .read_request      (install_read_request),
        .write_request     (install_write_request),
        .set               (install_set),
        .way               (install_way),
        .tag               (install_tag),
        .entry             (install_entry),
        .grant             (install_grant),
        .touch_pending     (install_touch_pending),
        .read_back         (read_install),
        .read_tags         (read_tags),
        .read_valid        (read_valid),
        .read_lru          (read_lru),
        .touch_valid       (touch_valid),
        .touch_set         (touch_set),
        .touch_way         (touch_way),
        .clear_valid       (clear_valid),
        .clear_set         (clear_set),
        .clear_mask        (clear_mask)
    );

    atu_sweep u_sweep (
        .clk              (clk),
        .rst_n            (rst_n),
        .event_flush      (event_flush),
        .event_invalidate (event_invalidate),
        .event_window     (event_window),
        .window_pending   (window_pending),
        .read_request     (sweep_read_request),
        .read_set         (sweep_set),
        .read_grant       (sweep_grant),
        .read_back        (read_sweep),
        .read_back_set    (read_set),
        .read_tags        (read_tags),
        .read_valid       (read_valid),
        .clear_valid      (clear_valid),
        .clear_set        (clear_set),
        .clear_mask       (clear_mask)
    );

    // ========================================================================
    // Walks and replay
    // ========================================================================

    atu_walk_table u_walk_table (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .miss_valid          (miss_valid),
        .miss_window         (miss_window),
        .miss_page           (miss_page),
        .next_window         (compare_key),
        .next_page           (compare_page),
        .issue_store         (issue_store),
        .waiting_any         (waiting_any),
        .miss_has_entry      (miss_has_entry),
        .miss_entry          (miss_entry),
        .grant_request       (grant_request),
        .grant_window        (grant_window),
        .grant_page          (grant_page),
        .grant_head          (grant_head),
        .grant_done          (grant_done),
        .grant_entry         (grant_entry),
        .head_entry          (head_entry),
        .head_release        (head_release),
        .head_arrived        (head_arrived),
        .head_fault          (head_fault),
        .head_translation    (head_translation),
        .event_flush         (event_flush),
        .event_invalidate    (event_invalidate),
        .event_window        (event_window),
        .cache_enable        (cache_enable),
        .install_pending     (install_pending),
        .entry_stale         (entry_stale),
        .install_select      (install_select),
        .window_table        (window_table),
        .page_table          (page_table),
        .translation_table   (translation_table),
        .install_done        (install_done),
        .walk_req_valid      (walk_req_valid),
        .walk_req            (walk_req),
        .walk_req_ready      (walk_req_ready),
        .walk_rsp_valid      (walk_rsp_valid),
        .walk_rsp            (walk_rsp),
        .walk_rsp_ready      (walk_rsp_ready)
    );

    atu_replay_queue u_replay_queue (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_valid   (queue_write),
        .write_store   (write_store),
        .write_miss    (write_miss),
        .write_waiting (write_waiting),
        .write_entry   (write_entry),
        .write_window  (write_window),
        .write_header  (write_header),
        .write_line    (write_line),
        .next_window   (compare_key),
        .window_queued (window_queued),
        .full          (queue_full),
        .empty         (queue_empty),
        .waiting_any   (waiting_any),
        .head_miss     (head_miss),
        .head_waiting  (head_waiting),
        .head_entry    (head_entry),
        .head_steady   (head_steady),
        .head_data_ok  (head_data_ok),
        .head_header   (head_header),
        .head_line     (head_line),
        .head_leave    (head_leave),
        .grant_request (grant_request),
        .grant_window  (grant_window),
        .grant_page    (grant_page),
        .grant_head    (grant_head),
        .grant_done    (grant_done),
        .grant_entry   (grant_entry)
    );

    // ========================================================================
    // Issue and east output
    // ========================================================================

    atu_flit_buffer u_flit_buffer (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .line_valid (flit_line_valid),
        .line_index (flit_line_index),
        .line       (flit_line),
        .next_index (next_select),
        .read_line  (slot_line)
    );

    atu_east u_east (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .flit_accept      (flit_accept),
        .lost_flush       (lost_flush),
        .next_select      (next_select),
        .ahead_select     (ahead_select),
        .next_op          (next_op),
        .next_used        (next_used),
        .next_flag        (next_flag),
        .slot_key         (slot_key),
        .slot_data        (slot_data),
        .slot_hit         (slot_hit),
        .slot_kill        (slot_kill),
        .slot_translation (slot_translation),
        .slot_status      (slot_status),
        .slot_line        (slot_line),
        .cache_enable     (cache_enable),
        .status_target    (status_target),
        .status_address   (status_address),
        .config_write     (config_write),
        .config_address   (config_address),
        .config_data      (config_data),
        .config_unlisted  (config_unlisted),
        .status_line      (status_line),
        .fault_drop       (fault_drop),
        .permission_drops (permission_drops),
        .protocol_error   (protocol_error),
        .overflow_drop    (overflow_drop),
        .event_flush      (event_flush),
        .event_invalidate (event_invalidate),
        .event_window     (event_window),
        .issue_store      (issue_store),
        .miss_valid       (miss_valid),
        .miss_window      (miss_window),
        .miss_page        (miss_page),
        .miss_has_entry   (miss_has_entry),
        .miss_entry       (miss_entry),
        .head_arrived     (head_arrived),
        .head_fault       (head_fault),
        .head_translation (head_translation),
        .head_release     (head_release),
        .queue_write      (queue_write),
        .write_store      (write_store),
        .write_miss       (write_miss),
        .write_waiting    (write_waiting),
        .write_entry      (write_entry),
        .write_window     (write_window),
        .write_header     (write_header),
        .write_line       (write_line),
        .window_queued    (window_queued),
        .queue_full       (queue_full),
        .queue_empty      (queue_empty),
        .head_miss        (head_miss),
        .head_waiting     (head_waiting),
        .head_steady      (head_steady),
        .head_data_ok     (head_data_ok),
        .head_header      (head_header),
        .head_line        (head_line),
        .head_leave       (head_leave),
        .put_valid        (put_valid),
        .put_header       (put_header),
        .put_line         (put_line),
        .put_credit       (put_credit),
        .grant_open       (grant_open),
        .slot_return      (slot_return)
    );

    // ========================================================================
    // Registers and counters
    // ========================================================================

    atu_config u_config (
        .clk            (clk),
        .rst_n          (rst_n),
        .write_valid    (config_write),
        .write_address  (config_address),
        .write_data     (config_data),
        .write_unlisted (config_unlisted),
        .cache_enable   (cache_enable),
        .status_target  (status_target),
        .status_address (status_address)
    );

    atu_status u_status (
        .clk              (clk),
        .rst_n            (rst_n),
        .fault_drop       (fault_drop),
        .permission_drops (permission_drops),
        .protocol_error   (protocol_error),
        .overflow_drop    (overflow_drop),
        .lane_counts      (lane_counts),
        .front_counts     (front_counts),
        .status_line      (status_line)
    );

endmodule
