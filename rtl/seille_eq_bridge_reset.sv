// Bridge reset handshake

module seille_eq_bridge_reset (
  input  logic clk,
  input  logic rst,
  input  logic remote_event,
  input  logic remote_ack,
  output logic local_event,
  output logic local_ack,
  output logic bridge_rst
);

  logic       event_seen;
  logic       ack_seen;
  logic       event_pending;
  logic       handshake_rst;
  logic [1:0] release_delay;

  // Synchronize the far side's levels
  seille_eq_sync #(
    .STAGES (2)
  ) u_event_sync (
    .clk (clk),
    .d   (remote_event),
    .q   (event_seen)
  );

  seille_eq_sync #(
    .STAGES (2)
  ) u_ack_sync (
    .clk (clk),
    .d   (remote_ack),
    .q   (ack_seen)
  );

  // Latch the local reset until it is signalled
  always_ff @(posedge clk) begin
    if (rst) begin
      event_pending <= 1'b1;
    end else if (local_event) begin
      event_pending <= 1'b0;
    end
  end

  // Raise the event, lower it once acknowledged
  // A reset that comes while the last acknowledge is still high is raised only
  // after that acknowledge falls, so the far side always sees a new edge.
  always_ff @(posedge clk) begin
    if (local_event) begin
      if (ack_seen && !rst) begin
        local_event <= 1'b0;
      end
    end else if ((event_pending || rst) && !ack_seen) begin
      local_event <= 1'b1;
    end
  end

  // Acknowledge once this half has been reset
  always_ff @(posedge clk) begin
    local_ack <= event_seen && !rst;
  end

  // Hold this half until both handshakes are over
  assign handshake_rst = rst || event_pending || local_event || ack_seen || event_seen || local_ack;

  // Two more cycles release the fabric half after the core half, which sees
  // the fall of the fabric acknowledge within three core cycles.
  always_ff @(posedge clk) begin
    release_delay <= {release_delay[0], handshake_rst};
  end

  assign bridge_rst = handshake_rst || release_delay[0] || release_delay[1];

endmodule
