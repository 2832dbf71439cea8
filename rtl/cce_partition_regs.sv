// ============================================================================
// cce_partition_regs.sv
// Partition register bank and start control
// ============================================================================

module cce_partition_regs
  import cce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Configuration bus
  input  logic                   cfg_valid,
  input  logic                   cfg_write,
  input  logic [5:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic [31:0]            cfg_rdata,
  output logic                   cfg_ack,

  // Starts and their settings
  output logic                   save_start,
  output logic                   restore_start,
  output logic [ADDR_BITS-1:0]   save_base,
  output logic [ADDR_BITS-1:0]   restore_base,
  output logic [OFFSET_BITS-1:0] restore_units,
  output logic [9:0]             restore_groups,

  // Engine status
  input  logic                   save_overflow_pulse,
  input  logic [OFFSET_BITS-1:0] save_units,
  input  logic [9:0]             save_groups,
  input  logic                   save_drained,
  input  logic                   restore_end,
  input  logic                   restore_filled,
  input  logic                   link_up,
  input  logic [4:0]             write_credits,
  input  logic [4:0]             read_credits
);

  // ==========================================================================
  // Word addresses
  // ==========================================================================

  localparam logic [5:0] ADDR_CTRL            = 6'h00;
  localparam logic [5:0] ADDR_STATUS          = 6'h01;
  localparam logic [5:0] ADDR_SAVE_BASE_LO    = 6'h02;
  localparam logic [5:0] ADDR_SAVE_BASE_HI    = 6'h03;
  localparam logic [5:0] ADDR_RESTORE_BASE_LO = 6'h04;
  localparam logic [5:0] ADDR_RESTORE_BASE_HI = 6'h05;
  localparam logic [5:0] ADDR_SAVE_UNITS      = 6'h06;
  localparam logic [5:0] ADDR_SAVE_GROUPS     = 6'h07;
  localparam logic [5:0] ADDR_RESTORE_UNITS   = 6'h08;
  localparam logic [5:0] ADDR_RESTORE_GROUPS  = 6'h09;
  localparam logic [5:0] ADDR_CREDITS         = 6'h0B;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic        access;
  logic        access_write;
  logic [5:0]  access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      access_write <= cfg_write;
      access_addr  <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  logic write_ctrl;
  logic read_access;

  assign write_ctrl  = access && access_write && (access_addr == ADDR_CTRL);
  assign read_access = access && !access_write;

  // ==========================================================================
  // Settings
  // ==========================================================================

  logic [ADDR_BITS-1:0]   save_base_q;
  logic [ADDR_BITS-1:0]   restore_base_q;
  logic [OFFSET_BITS-1:0] restore_units_q;
  logic [9:0]             restore_groups_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_base_q      <= '0;
      restore_base_q   <= '0;
      restore_units_q  <= '0;
      restore_groups_q <= '0;
    end else if (access && access_write) begin
      case (access_addr)
        ADDR_SAVE_BASE_LO:    save_base_q[31:0]           <= access_wdata;
        ADDR_SAVE_BASE_HI:    save_base_q[ADDR_BITS-1:32] <= access_wdata[ADDR_BITS-33:0];
        ADDR_RESTORE_BASE_LO: restore_base_q[31:0]        <= access_wdata;
        ADDR_RESTORE_BASE_HI: restore_base_q[ADDR_BITS-1:32] <= access_wdata[ADDR_BITS-33:0];
        ADDR_RESTORE_UNITS:   restore_units_q             <= access_wdata[OFFSET_BITS-1:0];
        ADDR_RESTORE_GROUPS:  restore_groups_q            <= access_wdata[9:0];
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Start checks
  // ==========================================================================

  logic save_busy;
  logic restore_busy;
  logic save_request;
  logic restore_request;
  logic groups_valid;
  logic start_refused;
  logic save_accept;
  logic restore_accept;

  assign save_request    = write_ctrl && access_wdata[0];
  assign restore_request = write_ctrl && access_wdata[1];
  assign groups_valid    = (restore_groups_q != '0) && (restore_groups_q <= 10'(MAX_GROUPS));

  // Both start bits in one write count as a start while busy
  assign start_refused  = (save_request || restore_request)
                       && (save_busy || restore_busy
                           || (save_request && restore_request)
                           || (restore_request && !groups_valid));
  assign save_accept    = save_request && !start_refused;
  assign restore_accept = restore_request && !start_refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_start    <= 1'b0;
      restore_start <= 1'b0;
    end else begin
      save_start    <= save_accept;
      restore_start <= restore_accept;
    end
  end

  // The units see settings that stay fixed from the start to the next one,
  // whatever firmware writes meanwhile.
  always_ff @(posedge clk) begin
    if (save_accept) begin
      save_base <= save_base_q;
    end
  end

  always_ff @(posedge clk) begin
    if (restore_accept) begin
      restore_base <= restore_base_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_units  <= '0;
      restore_groups <= '0;
    end else if (restore_accept) begin
      restore_units  <= restore_units_q;
      restore_groups <= restore_groups_q;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic save_done;
  logic restore_done;
  logic overflow;
  logic start_error;
  logic end_seen;
  logic clear_status;
  logic save_complete;
  logic restore_complete;

  assign clear_status     = write_ctrl && access_wdata[2];
  assign save_complete    = save_busy && save_drained;
  assign restore_complete = restore_busy && end_seen && restore_filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_busy    <= 1'b0;
      restore_busy <= 1'b0;
    end else begin
      if (save_start) begin
        save_busy <= 1'b1;
      end else if (save_complete) begin
        save_busy <= 1'b0;
      end
      if (restore_start) begin
        restore_busy <= 1'b1;
      end else if (restore_complete) begin
        restore_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_seen <= 1'b0;
    end else if (restore_start) begin
      end_seen <= 1'b0;
    end else if (restore_end) begin
      end_seen <= 1'b1;
    end
  end

  // An event in the cycle of a clear is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_done    <= 1'b0;
      restore_done <= 1'b0;
      overflow     <= 1'b0;
      start_error  <= 1'b0;
    end else begin
      if (save_complete) begin
        save_done <= 1'b1;
      end else if (clear_status || save_accept) begin
        save_done <= 1'b0;
      end
      if (restore_complete) begin
        restore_done <= 1'b1;
      end else if (clear_status || restore_accept) begin
        restore_done <= 1'b0;
      end
      if (save_overflow_pulse) begin
        overflow <= 1'b1;
      end else if (clear_status || save_accept) begin
        overflow <= 1'b0;
      end
      if (start_refused) begin
        start_error <= 1'b1;
      end else if (clear_status) begin
        start_error <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Save length
  // ==========================================================================

  logic [OFFSET_BITS-1:0] save_units_q;
  logic [9:0]             save_groups_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_units_q  <= '0;
      save_groups_q <= '0;
    end else if (save_complete) begin
      save_units_q  <= save_units;
      save_groups_q <= save_groups;
    end
  end

  // ==========================================================================
  // Read data and answer
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_addr)
      ADDR_STATUS:          read_value[6:0] = {link_up, start_error, overflow, restore_done,
                                               save_done, restore_busy, save_busy};
      ADDR_SAVE_BASE_LO:    read_value = save_base_q[31:0];
      ADDR_SAVE_BASE_HI:    read_value[ADDR_BITS-33:0] = save_base_q[ADDR_BITS-1:32];
      ADDR_RESTORE_BASE_LO: read_value = restore_base_q[31:0];
      ADDR_RESTORE_BASE_HI: read_value[ADDR_BITS-33:0] = restore_base_q[ADDR_BITS-1:32];
      ADDR_SAVE_UNITS:      read_value[OFFSET_BITS-1:0] = save_units_q;
      ADDR_SAVE_GROUPS:     read_value[9:0] = save_groups_q;
      ADDR_RESTORE_UNITS:   read_value[OFFSET_BITS-1:0] = restore_units_q;
      ADDR_RESTORE_GROUPS:  read_value[9:0] = restore_groups_q;
      ADDR_CREDITS:         read_value[12:0] = {read_credits, 3'd0, write_credits};
      default: ;
    endcase
  end

  // Read data stay zero outside an answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= access;
      cfg_rdata <= read_access ? read_value : '0;
    end
  end

endmodule
