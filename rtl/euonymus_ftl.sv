// Euonymus-FTL logical-to-physical page translator.
module euonymus_ftl
  import ftl_pkg::*;
#(
  parameter int MISS_DEPTH = 24
) (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  // FRONT END
  input  logic         fe_req_valid,
  output logic         fe_req_ready,
  input  logic [127:0] fe_req_data,

  // BACK END
  output logic         be_valid,
  input  logic         be_ready,
  output logic [127:0] be_data,

  // MAP DRAM
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [4:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [4:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [4:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [4:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // REGISTER PORT
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement; until then the outputs are tied low.
  assign scan_out = '0;

  // RESETS
  logic rst;
  logic reg_rst;
  logic core_rst_in_reg;
  logic reg_rst_in_core;

  ftl_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  ftl_reset_sync u_reg_reset (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .rst      (reg_rst)
  );

  ftl_reset_sync u_core_reset_reg (
    .clk      (reg_clk),
    .rst_n_in (rst_n),
    .rst      (core_rst_in_reg)
  );

  ftl_reset_sync u_reg_reset_core (
    .clk      (clk),
    .rst_n_in (reg_rst_n),
    .rst      (reg_rst_in_core)
  );

  // REGISTERS
  logic               acc_valid;
  logic               acc_write;
  logic [15:0]        acc_addr;
  logic [31:0]        acc_wdata;
  logic               acc_done;
  logic [31:0]        acc_rdata;
  logic               enable;
  logic               flush_start;
  logic [39:4]        map_base;
  logic [15:0]        ns_valid;
  logic [16*12-1:0]   ns_first_zone;
  logic [16*13-1:0]   ns_zone_count;
  logic               free_sb_push;
  logic [13:0]        free_sb_data;
  logic               reloc_start;
  logic [11:0]        reloc_zone_cfg;
  logic               reloc_dir;
  logic [13:0]        reloc_dest_cfg;
  logic [16:0]        reloc_lines_cfg;
  logic               zone_cmd_read;
  logic               zone_cmd_write;
  logic [11:0]        zone_index;
  logic [36:0]        zone_desc_wdata;
  logic               init_done;
  logic               idle;
  logic               flush_busy;
  logic [5:0]         open_zones;
  logic [4:0]         free_count;
  logic [31:0]        alloc_pos;
  logic               hit_event;
  logic               miss_event;
  logic               error_event;
  logic               nospace_event;
  logic               zone_desc_rvalid;
  logic [38:0]        zone_desc_rdata;

  ftl_csr_cdc u_csr_cdc (
    .reg_clk   (reg_clk),
    .reg_rst   (reg_rst | core_rst_in_reg),
    .clk       (clk),
    .core_rst  (rst | reg_rst_in_core),
    .scan_en   (scan_en),
    .csr_req   (csr_req),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .acc_valid (acc_valid),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_done  (acc_done),
    .acc_rdata (acc_rdata)
  );

  // UNIT CONNECTIONS
  logic              in_valid;
  ftl_op_t           in_op;
  logic              in_take;
  logic              ingress_empty;

  logic              replay_valid;
  ftl_op_t           replay_op;
  logic              replay_take;
  logic              engine_valid;
  ftl_op_t           engine_op;
  logic              engine_take;
  logic              flush_valid;
  ftl_op_t           flush_op;
  logic              flush_take;
  logic              fill_valid;
  logic [4:0]        fill_entry;
  logic [27:0]       fill_key;
  logic              fill_take;
  logic [127:0]      fill_line;
  logic              fill_consumed;
  logic              fill_error_valid;
  logic [4:0]        fill_error_entry;

  logic [MISS_DEPTH-1:0]       entry_valid;
  logic [MISS_DEPTH-1:0][27:0] entry_key;
  logic [MISS_DEPTH-1:0]       entry_tail;
  logic [4:0]        entry_free;
  logic              miss_table_empty;
  logic              hold_valid;
  ftl_op_t           hold_op;
  logic              hold_pred_valid;
  logic [4:0]        hold_pred;
  logic              hold_on_claim;
  logic              cc_entry_valid;
  ftl_op_t           cc_entry_op;
  logic              cc_entry_fetch;
  logic              cc_entry_pred_valid;
  logic [4:0]        cc_entry_pred;
  logic [1:0]        cc_entry_ev_wait;
  logic              cc_entry_tail;
  logic [4:0]        cc_entry_index;
  logic              cache_done_valid;
  logic [4:0]        cache_done_entry;
  logic              zone_done_valid;
  logic [4:0]        zone_done_entry;
  logic              fill_done_valid;
  logic [4:0]        fill_done_entry;
  logic              mark_valid;
  logic [27:0]       mark_key;
  logic [4:0]        mark_entry;
  logic              pick_valid;
  logic [4:0]        pick_entry;
  logic [27:0]       pick_key;
  logic              pick_take;
  logic              claim_pending;

  logic              zr_valid;
  ftl_op_t           zr_op;
  logic              zr_read_valid;
  logic [11:0]       zr_read_zone;
  logic              zr_read_hit;
  logic              zd_accept;
  logic              credit_take;
  logic              credit_return;
  logic              credit_ok;
  logic              hazard_idle;

  logic              desc_read_valid;
  logic [11:0]       desc_read_zone;
  logic              desc_read_grant;
  logic [38:0]       desc_rdata;
  logic              desc_write_valid;
  logic [11:0]       desc_write_zone;
  logic [36:0]       desc_write_data;
  logic              desc_write_retire;
  logic [4:0]        desc_write_entry;
  logic              retire_written;
  logic [4:0]        retire_entry;
  logic              desc_busy;
  logic              desc_idle;

  logic              s3_valid;
  ftl_op_t           s3_op;
  logic [1:0]        s3_path;
  ftl_desc_t         s3_desc;
  logic [1:0]        dispatch_flight_valid;
  logic [1:0][27:0]  dispatch_flight_key;
  logic [1:0]        dispatch_flight_need;
  logic [1:0]        dispatch_flight_evict;
  logic              dispatch_idle;

  logic              zd_block;
  logic              cache_flight_valid;
  logic [27:0]       cache_flight_key;
  logic              cache_flight_need;
  logic              cache_flight_evict;
  logic              cache_result_valid;
  ftl_result_t       cache_result;
  logic              cache_idle;
  logic              lookup_valid;
  logic              lookup_error;
  logic [127:0]      lookup_line;
  logic              inval_done;
  logic              flush_lines_done;
  logic              flush_zones_done;

  logic              zone_result_valid;
  ftl_result_t       zone_result;
  logic              zone_op_done;
  logic              query_valid;
  logic [13:0]       query_base;
  logic [18:0]       query_wp;
  logic              zone_flight_valid;
  logic [27:0]       zone_flight_key;
  logic              zone_idle;

  logic [1:0]        ev_valid;
  logic [1:0][27:0]  ev_key;
  logic [1:0]        ev_release;
  logic [1:0]        ev_free;
  logic              ev_push;
  logic [27:0]       ev_push_key;
  logic [127:0]      ev_push_line;
  logic              axi_idle;
  logic              arvalid_q;
  logic              awvalid_q;
  logic              wvalid_q;

  logic              alloc_ready;
  logic [31:0]       alloc_ppa;
  logic              alloc_take;

  logic              reloc_active;
  logic [11:0]       reloc_zone;
  logic              reloc_to_seq;
  logic [13:0]       reloc_dest;
  logic [16:0]       reloc_lines;
  logic [16:0]       reloc_cursor;
  logic              claim_active;
  logic [27:0]       claim_key;
  logic              claim_release;
  logic              reloc_write_valid;
  logic [27:0]       reloc_write_key;
  logic [127:0]      reloc_write_line;
  logic              reloc_write_done;
  logic [36:0]       end_desc;
  logic              reloc_idle;
  logic              egress_idle;

  ftl_csr u_csr (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .acc_valid        (acc_valid),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_done         (acc_done),
    .acc_rdata        (acc_rdata),
    .enable           (enable),
    .flush_start      (flush_start),
    .map_base         (map_base),
    .ns_valid         (ns_valid),
    .ns_first_zone    (ns_first_zone),
    .ns_zone_count    (ns_zone_count),
    .free_sb_push     (free_sb_push),
    .free_sb_data     (free_sb_data),
    .reloc_start      (reloc_start),
    .reloc_zone       (reloc_zone_cfg),
    .reloc_dir        (reloc_dir),
    .reloc_dest       (reloc_dest_cfg),
    .reloc_lines      (reloc_lines_cfg),
    .zone_cmd_read    (zone_cmd_read),
    .zone_cmd_write   (zone_cmd_write),
    .zone_index       (zone_index),
    .zone_desc_wdata  (zone_desc_wdata),
    .init_done        (init_done),
    .idle             (idle),
    .flush_busy       (flush_busy),
    .reloc_busy       (reloc_active),
    .open_zones       (open_zones),
    .free_count       (free_count),
    .alloc_pos        (alloc_pos),
    .reloc_cursor     (reloc_cursor),
    .hit_event        (hit_event),
    .miss_event       (miss_event),
    .err_axi          (error_event),
    .err_nospace      (nospace_event),
    .zone_desc_rvalid (zone_desc_rvalid),
    .zone_desc_rdata  (zone_desc_rdata)
  );

  // IN
  ftl_ingress u_ingress (
    .clk           (clk),
    .rst           (rst),
    .fe_req_valid  (fe_req_valid),
    .fe_req_ready  (fe_req_ready),
    .fe_req_data   (fe_req_data),
    .enable        (enable),
    .init_done     (init_done),
    .ns_valid      (ns_valid),
    .ns_first_zone (ns_first_zone),
    .ns_zone_count (ns_zone_count),
    .req_valid     (in_valid),
    .req_op        (in_op),
    .req_take      (in_take),
    .empty         (ingress_empty)
  );

  // ZR
  ftl_hazard #(
    .DEPTH (MISS_DEPTH)
  ) u_hazard (
    .clk             (clk),
    .rst             (rst),
    .in_valid        (in_valid),
    .in_op           (in_op),
    .in_take         (in_take),
    .fill_valid      (fill_valid),
    .fill_entry      (fill_entry),
    .fill_key        (fill_key),
    .fill_take       (fill_take),
    .replay_valid    (replay_valid),
    .replay_op       (replay_op),
    .replay_take     (replay_take),
    .engine_valid    (engine_valid),
    .engine_op       (engine_op),
    .engine_take     (engine_take),
    .flush_valid     (flush_valid),
    .flush_op        (flush_op),
    .flush_take      (flush_take),
    .entry_valid     (entry_valid),
    .entry_key       (entry_key),
    .entry_tail      (entry_tail),
    .free_count      (entry_free),
    .hold_valid      (hold_valid),
    .hold_op         (hold_op),
    .hold_pred_valid (hold_pred_valid),
    .hold_pred       (hold_pred),
    .hold_on_claim   (hold_on_claim),
    .mark_valid      (mark_valid),
    .mark_key        (mark_key),
    .mark_entry      (mark_entry),
    .claim_active    (claim_active),
    .claim_key       (claim_key),
    .flight_valid    ({cache_flight_valid, dispatch_flight_valid}),
    .flight_key      ({cache_flight_key, dispatch_flight_key}),
    .flight_need     ({cache_flight_need, dispatch_flight_need}),
    .flight_evict    ({cache_flight_evict, dispatch_flight_evict}),
    .ev_free         (ev_free),
    .zd_accept       (zd_accept),
    .credit_ok       (credit_ok),
    .zone_op_done    (zone_op_done),
    .zr_valid        (zr_valid),
    .zr_op           (zr_op),
    .credit_take     (credit_take),
    .read_valid      (zr_read_valid),
    .read_zone       (zr_read_zone),
    .read_hit        (zr_read_hit),
    .idle            (hazard_idle)
  );

  ftl_miss_table #(
    .DEPTH (MISS_DEPTH)
  ) u_miss_table (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .hold_valid       (hold_valid),
    .hold_op          (hold_op),
    .hold_pred_valid  (hold_pred_valid),
    .hold_pred        (hold_pred),
    .hold_on_claim    (hold_on_claim),
    .cc_valid         (cc_entry_valid),
    .cc_op            (cc_entry_op),
    .cc_fetch         (cc_entry_fetch),
    .cc_pred_valid    (cc_entry_pred_valid),
    .cc_pred          (cc_entry_pred),
    .cc_ev_wait       (cc_entry_ev_wait),
    .cc_tail          (cc_entry_tail),
    .cc_index         (cc_entry_index),
    .done_valid       (cache_done_valid | zone_done_valid),
    .done_entry       (cache_done_valid ? cache_done_entry : zone_done_entry),
    .replay_valid     (replay_valid),
    .replay_op        (replay_op),
    .replay_take      (replay_take),
    .ar_valid         (pick_valid),
    .ar_entry         (pick_entry),
    .ar_key           (pick_key),
    .ar_take          (pick_take),
    .fill_error_valid (fill_error_valid),
    .fill_error_entry (fill_error_entry),
    .fill_done_valid  (fill_done_valid),
    .fill_done_entry  (fill_done_entry),
    .fill_entry       (fill_entry),
    .fill_key         (fill_key),
    .ev_release       (ev_release),
    .claim_release    (claim_release),
    .claim_active     (claim_active),
    .claim_key        (claim_key),
    .claim_pending    (claim_pending),
    .entry_valid      (entry_valid),
    .entry_key        (entry_key),
    .entry_tail       (entry_tail),
    .free_count       (entry_free),
    .empty            (miss_table_empty)
  );

  // ZD
  ftl_dispatch u_dispatch (
    .clk             (clk),
    .rst             (rst),
    .zr_valid        (zr_valid),
    .zr_op           (zr_op),
    .zr_read_valid   (zr_read_valid),
    .zr_read_zone    (zr_read_zone),
    .zr_read_hit     (zr_read_hit),
    .zd_accept       (zd_accept),
    .desc_read_valid (desc_read_valid),
    .desc_read_zone  (desc_read_zone),
    .desc_read_grant (desc_read_grant),
    .desc_rdata      (desc_rdata),
    .reloc_active    (reloc_active),
    .reloc_zone      (reloc_zone),
    .reloc_to_seq    (reloc_to_seq),
    .reloc_cursor    (reloc_cursor),
    .reloc_dest      (reloc_dest),
    .reloc_lines     (reloc_lines),
    .zd_block        (zd_block),
    .mark_valid      (mark_valid),
    .mark_key        (mark_key),
    .mark_entry      (mark_entry),
    .s3_valid        (s3_valid),
    .s3_op           (s3_op),
    .s3_path         (s3_path),
    .s3_desc         (s3_desc),
    .flight_valid    (dispatch_flight_valid),
    .flight_key      (dispatch_flight_key),
    .flight_need     (dispatch_flight_need),
    .flight_evict    (dispatch_flight_evict),
    .idle            (dispatch_idle)
  );

  ftl_zone_desc u_zone_desc (
    .clk            (clk),
    .rst            (rst),
    .read_valid     (desc_read_valid),
    .read_zone      (desc_read_zone),
    .read_grant     (desc_read_grant),
    .rdata          (desc_rdata),
    .write_valid    (desc_write_valid),
    .write_zone     (desc_write_zone),
    .write_desc     (desc_write_data),
    .write_retire   (desc_write_retire),
    .write_entry    (desc_write_entry),
    .retire_written (retire_written),
    .retire_entry   (retire_entry),
    .cmd_read       (zone_cmd_read),
    .cmd_write      (zone_cmd_write),
    .cmd_zone       (zone_index),
    .cmd_desc       (zone_desc_wdata),
    .cmd_rvalid     (zone_desc_rvalid),
    .cmd_rdata      (zone_desc_rdata),
    .busy           (desc_busy),
    .idle           (desc_idle)
  );

  // CACHE PATH
  ftl_map_cache u_map_cache (
    .clk              (clk),
    .rst              (rst),
    .s3_valid         (s3_valid),
    .s3_op            (s3_op),
    .s3_path          (s3_path),
    .entry_valid      (cc_entry_valid),
    .entry_op         (cc_entry_op),
    .entry_fetch      (cc_entry_fetch),
    .entry_pred_valid (cc_entry_pred_valid),
    .entry_pred       (cc_entry_pred),
    .entry_ev_wait    (cc_entry_ev_wait),
    .entry_tail       (cc_entry_tail),
    .entry_index      (cc_entry_index),
    .done_valid       (cache_done_valid),
    .done_entry       (cache_done_entry),
    .fill_done_valid  (fill_done_valid),
    .fill_done_entry  (fill_done_entry),
    .mark_valid       (mark_valid),
    .mark_key         (mark_key),
    .mark_entry       (mark_entry),
    .fill_line        (fill_line),
    .fill_consumed    (fill_consumed),
    .ev_valid         (ev_valid),
    .ev_key           (ev_key),
    .ev_release       (ev_release),
    .ev_push          (ev_push),
    .ev_push_key      (ev_push_key),
    .ev_push_line     (ev_push_line),
    .alloc_ready      (alloc_ready),
    .alloc_ppa        (alloc_ppa),
    .alloc_take       (alloc_take),
    .result_valid     (cache_result_valid),
    .result           (cache_result),
    .credit_return    (credit_return),
    .lookup_valid     (lookup_valid),
    .lookup_error     (lookup_error),
    .lookup_line      (lookup_line),
    .inval_done       (inval_done),
    .flush_start      (flush_start),
    .flush_valid      (flush_valid),
    .flush_op         (flush_op),
    .flush_take       (flush_take),
    .flush_lines_done (flush_lines_done),
    .flush_zones_done (flush_zones_done),
    .writes_idle      (axi_idle),
    .flush_busy       (flush_busy),
    .zd_block         (zd_block),
    .flight_valid     (cache_flight_valid),
    .flight_key       (cache_flight_key),
    .flight_need      (cache_flight_need),
    .flight_evict     (cache_flight_evict),
    .init_done        (init_done),
    .hit_event        (hit_event),
    .nospace_event    (nospace_event),
    .idle             (cache_idle)
  );

  ftl_alloc u_alloc (
    .clk             (clk),
    .rst             (rst),
    .push            (free_sb_push),
    .push_superblock (free_sb_data),
    .take            (alloc_take),
    .ready           (alloc_ready),
    .ppa             (alloc_ppa),
    .free_count      (free_count),
    .position        (alloc_pos)
  );

  // ZONE PATH
  ftl_zone_map u_zone_map (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .s3_valid          (s3_valid),
    .s3_op             (s3_op),
    .s3_path           (s3_path),
    .s3_desc           (s3_desc),
    .result_valid      (zone_result_valid),
    .result            (zone_result),
    .done_valid        (zone_done_valid),
    .done_entry        (zone_done_entry),
    .desc_write_valid  (desc_write_valid),
    .desc_write_zone   (desc_write_zone),
    .desc_write_data   (desc_write_data),
    .desc_write_retire (desc_write_retire),
    .desc_write_entry  (desc_write_entry),
    .retire_written    (retire_written),
    .retire_entry      (retire_entry),
    .desc_busy         (desc_busy),
    .zone_op_done      (zone_op_done),
    .query_valid       (query_valid),
    .query_base        (query_base),
    .query_wp          (query_wp),
    .end_desc          (end_desc),
    .flush_start       (flush_lines_done),
    .flush_done        (flush_zones_done),
    .flight_valid      (zone_flight_valid),
    .flight_key        (zone_flight_key),
    .open_zones        (open_zones),
    .idle              (zone_idle)
  );

  // RELOCATION
  ftl_reloc u_reloc (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .init_done     (init_done),
    .start         (reloc_start),
    .start_zone    (reloc_zone_cfg),
    .start_to_seq  (reloc_dir),
    .start_dest    (reloc_dest_cfg),
    .start_lines   (reloc_lines_cfg),
    .active        (reloc_active),
    .zone          (reloc_zone),
    .to_seq        (reloc_to_seq),
    .dest          (reloc_dest),
    .lines         (reloc_lines),
    .cursor        (reloc_cursor),
    .claim_active  (claim_active),
    .claim_key     (claim_key),
    .claim_release (claim_release),
    .claim_pending (claim_pending),
    .stage_valid   ({zone_flight_valid, cache_flight_valid, dispatch_flight_valid}),
    .stage_key     ({zone_flight_key, cache_flight_key, dispatch_flight_key}),
    .ev_valid      (ev_valid),
    .ev_key        (ev_key),
    .op_valid      (engine_valid),
    .op            (engine_op),
    .op_take       (engine_take),
    .query_valid   (query_valid),
    .query_base    (query_base),
    .query_wp      (query_wp),
    .lookup_valid  (lookup_valid),
    .lookup_error  (lookup_error),
    .lookup_line   (lookup_line),
    .inval_done    (inval_done),
    .zone_op_done  (zone_op_done),
    .write_valid   (reloc_write_valid),
    .write_key     (reloc_write_key),
    .write_line    (reloc_write_line),
    .write_done    (reloc_write_done),
    .end_desc      (end_desc),
    .idle          (reloc_idle)
  );

  // MAP DRAM
  ftl_axi u_axi (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .map_base          (map_base),
    .pick_valid        (pick_valid),
    .pick_entry        (pick_entry),
    .pick_key          (pick_key),
    .pick_take         (pick_take),
    .fill_valid        (fill_valid),
    .fill_entry        (fill_entry),
    .fill_odd          (fill_key[0]),
    .fill_take         (fill_take),
    .fill_line         (fill_line),
    .fill_consumed     (fill_consumed),
    .fill_error_valid  (fill_error_valid),
    .fill_error_entry  (fill_error_entry),
    .ev_push           (ev_push),
    .ev_push_key       (ev_push_key),
    .ev_push_line      (ev_push_line),
    .ev_valid          (ev_valid),
    .ev_key            (ev_key),
    .ev_release        (ev_release),
    .ev_free           (ev_free),
    .reloc_write_valid (reloc_write_valid),
    .reloc_write_key   (reloc_write_key),
    .reloc_write_line  (reloc_write_line),
    .reloc_write_done  (reloc_write_done),
    .axi_arvalid       (arvalid_q),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .axi_awvalid       (awvalid_q),
    .axi_awready       (axi_awready),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_wvalid        (wvalid_q),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .miss_event        (miss_event),
    .error_event       (error_event),
    .idle              (axi_idle)
  );

  // AXI VALIDS AT RESET
  // AXI4 wants the three valids low from the assertion of the reset, and the synchronized core reset
  // clears their registers only up to three clk edges later, so the raw reset masks them at the ports.
  // The registers are zero by the time rst_n rises, so the mask never cuts a valid short.
  assign axi_arvalid = arvalid_q & rst_n;
  assign axi_awvalid = awvalid_q & rst_n;
  assign axi_wvalid  = wvalid_q & rst_n;

  // OUT
  ftl_egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .cache_valid   (cache_result_valid),
    .cache_result  (cache_result),
    .zone_valid    (zone_result_valid),
    .zone_result   (zone_result),
    .credit_take   (credit_take),
    .credit_return (credit_return),
    .credit_ok     (credit_ok),
    .be_valid      (be_valid),
    .be_ready      (be_ready),
    .be_data       (be_data),
    .idle          (egress_idle)
  );

  // IDLE
  always_ff @(posedge clk) begin
    if (rst)
      idle <= 1'b0;
    else
      idle <= init_done & ingress_empty & hazard_idle & dispatch_idle & cache_idle & zone_idle & miss_table_empty
            & axi_idle & egress_idle & reloc_idle & desc_idle;
  end

  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule
