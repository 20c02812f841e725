// Table controller for the two versions of the calibration and geometry tables.
// The host writes the inactive version and commits, each crossing takes the
// active version when it starts, and after a commit the old version drains for
// DRAIN_CROSSINGS crossing starts before the inactive copy is refreshed from the
// active one, with writes and commits refused until then. The lane RAMs spend
// their only read port on the data path, so we keep a copy of both versions of
// every table here, load the lanes from it after power-on and refresh them from
// it after a commit.
module tpg_tables
  import tpg_pkg::*;
#(
  parameter string CAL_INIT_FILE   = "rtl/tables/calib_default.hex",
  parameter string GEO_INIT_FILE   = "rtl/tables/geometry_default.hex",
  parameter int    DRAIN_CROSSINGS = 4
)(
  input  logic               clk,
  input  logic               power_on_reset,
  input  logic               reset,
  input  logic               crossing_start,

  input  logic               request_valid,
  input  logic               request_commit,
  input  logic               request_table,
  input  logic [2:0]         request_module,
  input  logic [5:0]         request_cell,
  input  logic [GEO_W-1:0]   request_data,
  output logic               request_done,
  output logic               request_refused,

  output logic               active_version,
  output logic               ready,
  output logic               loaded,
  input  logic               clear_refused,
  output logic [15:0]        refused_count,
  output logic [GEO_W-1:0]   read_data,

  output logic [MODULES-1:0] cal_write,
  output logic [MODULES-1:0] geo_write,
  output logic [6:0]         table_address,
  output logic [CAL_W-1:0]   cal_write_data,
  output logic [GEO_W-1:0]   geo_write_data
);

  localparam logic [5:0] LAST_CELL = 6'(CELLS - 1);

  typedef enum logic [1:0] {IDLE, DRAIN, COPY} state_t;

  // copies of both versions, addressed {version, module, cell} like the table files
  // Copy reads and writes are always in different versions, and host writes
  // happen only while no copy runs, so the collision logic is dropped.
  (* ram_style = "block", no_rw_check *) logic [CAL_W-1:0] calibration_copy [1024];
  (* ram_style = "block", no_rw_check *) logic [GEO_W-1:0] geometry_copy    [1024];

  initial $readmemh(CAL_INIT_FILE, calibration_copy);
  initial $readmemh(GEO_INIT_FILE, geometry_copy);

  // sequencer
  state_t     state;
  logic       loading;
  logic       copy_pending;
  logic [2:0] drain_count;
  logic       copy_pass;
  logic [2:0] copy_module;
  logic [5:0] copy_cell;
  logic       copy_last;
  logic       copy_read;

  assign copy_last = copy_cell == LAST_CELL && copy_module == 3'(MODULES - 1)
                     && (copy_pass || !loading);
  assign copy_read = state == COPY;

  // requests
  logic accept_write;
  logic accept_commit;
  logic refuse;

  assign ready         = state == IDLE && !copy_pending && !reset && !power_on_reset;
  assign loaded        = !loading && !power_on_reset;
  assign accept_commit = request_valid && ready && request_commit;
  assign accept_write  = request_valid && ready && !request_commit && request_cell <= LAST_CELL;
  assign refuse        = request_valid && !reset && !accept_commit && !accept_write;

  always_ff @(posedge clk)
    if (power_on_reset) begin
      state          <= COPY;
      loading        <= 1'b1;
      active_version <= 1'b0;
    end else if (!reset)
      case (state)
        IDLE:
          if (accept_commit) begin
            state          <= DRAIN;
            active_version <= !active_version;
          end
        DRAIN:
          if (crossing_start && drain_count == 3'(DRAIN_CROSSINGS - 1))
            state <= COPY;
        default:
          if (copy_last) begin
            state   <= IDLE;
            loading <= 1'b0;
          end
      endcase

  // A reset in the middle of a drain or a copy starts it again from the
  // beginning, because the lanes may have missed part of it.
  always_ff @(posedge clk)
    if (power_on_reset || reset || state != DRAIN)
      drain_count <= '0;
    else if (crossing_start)
      drain_count <= drain_count + 3'd1;

  always_ff @(posedge clk)
    if (power_on_reset || reset || state != COPY) begin
      copy_pass   <= 1'b0;
      copy_module <= '0;
      copy_cell   <= '0;
    end else if (copy_cell == LAST_CELL) begin
      copy_cell   <= '0;
      copy_module <= copy_module + 3'd1;
      if (copy_module == 3'(MODULES - 1))
        copy_pass <= 1'b1;
    end else begin
      copy_cell <= copy_cell + 6'd1;
    end

  // copy reads
  // The load copies each version onto itself, the refresh the active one onto
  // the inactive one.
  logic             source_version;
  logic [9:0]       source_address;
  logic             target_version;
  logic [2:0]       target_module;
  logic [5:0]       target_cell;
  logic             target_mirror;
  logic [CAL_W-1:0] calibration_read;
  logic [GEO_W-1:0] geometry_read;

  // Outside a copy the read port serves the host, at the inactive version of
  // the entry on the request lines.
  logic read_table;

  assign source_version = copy_read ? (loading ? copy_pass : active_version) : !active_version;
  assign source_address = copy_read ? {source_version, copy_module, copy_cell}
                                    : {source_version, request_module, request_cell};

  always_ff @(posedge clk) begin
    calibration_read <= calibration_copy[source_address];
    geometry_read    <= geometry_copy[source_address];
    read_table       <= request_table;
  end

  assign read_data = read_table ? geometry_read : GEO_W'(calibration_read);

  always_ff @(posedge clk) begin
    // A core reset must not drop the copy write already in flight, or the
    // lane misses the last entry while the copy here takes it.
    if (power_on_reset)
      copy_pending <= 1'b0;
    else
      copy_pending <= copy_read;
    target_version <= loading ? copy_pass : !active_version;
    target_module  <= copy_module;
    target_cell    <= copy_cell;
    target_mirror  <= !loading;
  end

  // copy writes
  logic             mirror_write_calibration;
  logic             mirror_write_geometry;
  logic [9:0]       mirror_address;
  logic [CAL_W-1:0] mirror_calibration;
  logic [GEO_W-1:0] mirror_geometry;

  // The copy flags hold arbitrary values until the first clock edge of the
  // power-on reset, so they write nothing while it is asserted.
  always_comb
    if (copy_pending) begin
      mirror_write_calibration = target_mirror && !power_on_reset;
      mirror_write_geometry    = target_mirror && !power_on_reset;
      mirror_address           = {target_version, target_module, target_cell};
      mirror_calibration       = calibration_read;
      mirror_geometry          = geometry_read;
    end else begin
      mirror_write_calibration = accept_write && !request_table;
      mirror_write_geometry    = accept_write && request_table;
      mirror_address           = {!active_version, request_module, request_cell};
      mirror_calibration       = request_data[CAL_W-1:0];
      mirror_geometry          = request_data;
    end

  always_ff @(posedge clk) begin
    if (mirror_write_calibration)
      calibration_copy[mirror_address] <= mirror_calibration;
    if (mirror_write_geometry)
      geometry_copy[mirror_address] <= mirror_geometry;
  end

  // lane ports
  // The lane write enables are held off during the power-on reset for the
  // same reason as the copy writes.
  logic [MODULES-1:0] cal_write_next;
  logic [MODULES-1:0] geo_write_next;

  assign cal_write = power_on_reset ? '0 : cal_write_next;
  assign geo_write = power_on_reset ? '0 : geo_write_next;

  always_ff @(posedge clk) begin
    if (power_on_reset) begin
      cal_write_next <= '0;
      geo_write_next <= '0;
    end else if (copy_pending) begin
      cal_write_next <= MODULES'(1) << target_module;
      geo_write_next <= MODULES'(1) << target_module;
    end else begin
      cal_write_next <= MODULES'(accept_write && !request_table) << request_module;
      geo_write_next <= MODULES'(accept_write && request_table) << request_module;
    end
    table_address  <= {mirror_address[9], mirror_address[5:0]};
    cal_write_data <= mirror_calibration;
    geo_write_data <= mirror_geometry;
  end

  // responses
  always_ff @(posedge clk)
    if (power_on_reset) begin
      request_done    <= 1'b0;
      request_refused <= 1'b0;
      refused_count   <= '0;
    end else begin
      request_done    <= accept_write || accept_commit;
      request_refused <= refuse;
      if (clear_refused)
        refused_count <= '0;
      else if (refuse && refused_count != '1)
        refused_count <= refused_count + 16'd1;
    end

endmodule
