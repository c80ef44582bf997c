module register_port
  import kampala_pkg::*;
(
  input  logic clk_reg,
  input  logic reg_reset,
  input  logic reg_reset_next,
  input  logic clk_core,
  input  logic core_reset,

  // pins
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // core access
  output logic access_valid,
  output logic access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic access_done,
  input  logic [31:0] access_read_data
);

  logic request_pin;
  logic write_pin;
  logic [15:0] address_pin;
  logic [31:0] write_data_pin;

  logic write_held;
  logic [15:0] address_held;
  logic [31:0] write_data_held;

  logic request_level;
  logic take_request;
  logic port_done;
  logic ack_seen;
  logic ack_seen_before;
  logic core_reset_seen;
  logic confirm;

  logic request_seen;
  logic access_busy;
  logic withdrawn;
  logic ack_level;
  logic start_access;
  logic finish_access;

  // pin registers
  always_ff @(posedge clk_reg) begin
    request_pin <= reg_req;
    write_pin <= reg_write;
    address_pin <= reg_addr;
    write_data_pin <= reg_wdata;
  end

  // acknowledge and core reset into clk_reg
  sync_cell u_ack_sync (
    .clk     (clk_reg),
    .data_in (ack_level),
    .data_out(ack_seen)
  );

  sync_cell u_core_reset_sync (
    .clk     (clk_reg),
    .data_in (core_reset),
    .data_out(core_reset_seen)
  );

  always_ff @(posedge clk_reg) begin
    ack_seen_before <= ack_seen;
  end

  // take an acknowledge only when two samples in a row see it, because one
  // sample can catch the one-cycle acknowledge that a core reset clears, and
  // the core then performs the access again after its reset
  assign confirm = ack_seen & ack_seen_before & ~core_reset_seen;

  // a request is taken once the acknowledge of an earlier one has fallen
  assign take_request = request_pin & ~request_level & ~port_done & ~ack_seen & ~core_reset_seen;

  // register-side handshake
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      request_level <= 1'b0;
      port_done <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (request_level) begin
        if (confirm & ~reg_reset_next) begin
          request_level <= 1'b0;
          port_done <= 1'b1;
          reg_ack <= 1'b1;
          reg_rdata <= access_read_data;
        end
      end else if (port_done) begin
        port_done <= request_pin;
        reg_ack <= reg_ack & request_pin & ~core_reset_seen;
      end else if (take_request) begin
        request_level <= 1'b1;
      end

      // reg_ack is 0 from the edge where the register reset takes effect
      if (reg_reset_next) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // the access is held from the sample that raises request_level, since the
  // pins are free again once reg_req falls, until a later request is taken
  always_ff @(posedge clk_reg) begin
    if (~reg_reset & take_request) begin
      write_held <= write_pin;
      address_held <= address_pin;
      write_data_held <= write_data_pin;
    end
  end

  // request into clk_core
  sync_cell u_request_sync (
    .clk     (clk_core),
    .data_in (request_level),
    .data_out(request_seen)
  );

  assign start_access = request_seen & ~access_busy & ~ack_level;
  assign finish_access = access_busy & access_done & request_seen & ~withdrawn;

  // the held access is stable from before the request's level rises until
  // the core has started or dropped it
  always_ff @(posedge clk_core) begin
    if (start_access) begin
      access_write <= write_held;
      access_address <= address_held;
      access_write_data <= write_data_held;
    end
  end

  // core-side handshake
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      access_valid <= 1'b0;
      access_busy <= 1'b0;
      withdrawn <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      access_valid <= start_access;

      if (start_access) begin
        access_busy <= 1'b1;
      end else if (access_done) begin
        access_busy <= 1'b0;
      end

      // a register reset can drop the request during an access, which then
      // ends without an acknowledge so that the next request is performed
      // on its own
      if (start_access) begin
        withdrawn <= 1'b0;
      end else if (access_busy & ~request_seen) begin
        withdrawn <= 1'b1;
      end

      if (finish_access) begin
        ack_level <= 1'b1;
      end else if (~request_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

endmodule
