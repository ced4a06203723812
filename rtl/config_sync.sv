// Commit register and its four-phase handshake from hclk to the core's settings.
module config_sync
  import row_encoder_pkg::*;
(
  input  logic    hclk,
  input  logic    hresetn,
  input  logic    clk,
  input  logic    reset,

  // HCLK SIDE
  input  config_t live_settings,
  input  logic    commit_load,           // copy live_settings and send them
  output logic    commit_ready,          // commit_load is taken: no commit under way, or it ends now
  output logic    commit_busy,           // a loaded set has not yet completed its handshake

  // CORE SIDE
  output config_t settings,
  output logic    settings_valid,
  output logic    commit_waiting,
  input  logic    set_boundary
);

  typedef enum logic [1:0] {
    IDLE,                                // no handshake
    ARM,                                 // set ready, waiting for the last acknowledge to fall
    SEND,                                // request high
    RELEASE                              // request low, waiting for the acknowledge to fall
  } handshake_t;

  handshake_t state;
  logic       request;
  config_t    commit_settings;
  config_t    held_settings;             // a set loaded while the request was high
  logic       held;
  logic       unsent;                    // commit_settings holds a loaded set not yet requested
  logic       carrying;                  // the handshake under way sends a loaded set
  logic       raise;
  logic       finish;
  logic       hold;
  logic       take_held;
  logic       acknowledge;
  logic       core_resetting;
  logic       acknowledge_seen;
  logic       configured_seen;
  logic       core_reset_seen;
  logic       request_seen;
  logic       host_running;
  logic       apply;
  logic       restore;
  logic       resend;                    // the restored defaults are still to be sent

  // HCLK SYNCHRONIZERS
  // These run through hresetn. The hclk side needs the core's reset while hresetn is low, and
  // after hresetn it must see the real acknowledge, or it could raise a request the core misses.
  sync_bit u_acknowledge_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  sync_bit u_configured_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .async_in (settings_valid),
    .sync_out (configured_seen)
  );

  sync_bit u_core_reset_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .async_in (core_resetting),
    .sync_out (core_reset_seen)
  );

  // RESTORE
  // With both sides in reset the commit register returns to the defaults, but not before the
  // request has been low for a cycle, so that a core just out of reset can't take it half
  // written. A core reset seen late may have ended already and the core taken the old set, so
  // the defaults are always sent once more.
  assign restore = ~hresetn & core_reset_seen & ~request;

  always_ff @(posedge hclk) begin
    if (restore)
      resend <= 1'b1;
    else if (state == ARM)
      resend <= 1'b0;
  end

  // HCLK HANDSHAKE
  // A core without settings asks for the commit register by clearing settings_valid. That fetch runs
  // without commit_busy, so a commit can be loaded in any state. A load in ARM holds the request back a
  // cycle, so that the commit register settles before the request rises.
  assign raise = state == ARM && !acknowledge_seen && !commit_load;
  assign finish = state == RELEASE && !acknowledge_seen;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (commit_load || unsent || !configured_seen || resend)
            state <= ARM;
        end
        ARM: begin
          if (raise) begin
            state <= SEND;
            request <= 1'b1;
          end
        end
        SEND: begin
          if (acknowledge_seen) begin
            state <= RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (finish)
            state <= IDLE;
        end
      endcase
    end
  end

  // COMMIT STATUS
  // A queued commit is loaded in the cycle where the commit before it ends, so commit_busy stays high.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      held <= 1'b0;
      unsent <= 1'b0;
      carrying <= 1'b0;
    end else begin
      if (hold)
        held <= 1'b1;
      else if (take_held)
        held <= 1'b0;

      if ((commit_load && !hold) || take_held)
        unsent <= 1'b1;
      else if (raise)
        unsent <= 1'b0;

      if (raise)
        carrying <= unsent;
      else if (finish)
        carrying <= 1'b0;
    end
  end

  assign commit_busy = unsent | held | carrying;
  assign commit_ready = ~commit_busy | (finish & carrying);

  // COMMIT REGISTER
  // Kept through hresetn alone. It changes only while the request is low, so a set loaded while the
  // request is high waits in held_settings for the request to fall.
  assign hold = commit_load & (state == SEND);
  assign take_held = held & (state != SEND);

  always_ff @(posedge hclk) begin
    if (restore)
      commit_settings <= CONFIG_DEFAULT;
    else if (commit_load && !hold)
      commit_settings <= live_settings;
    else if (take_held)
      commit_settings <= held_settings;
  end

  always_ff @(posedge hclk) begin
    if (hold)
      held_settings <= live_settings;
  end

  // CORE SYNCHRONIZERS
  // Not cleared by the core reset, so that a handshake under way survives it.
  sync_bit u_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (request),
    .sync_out (request_seen)
  );

  sync_bit u_host_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (hresetn),
    .sync_out (host_running)
  );

  // CORE RESET FOR HCLK
  // The core reset is decoded from the reset synchronizer, so a flop launches it.
  always_ff @(posedge clk) begin
    core_resetting <= reset;
  end

  // CORE HANDSHAKE
  // Nothing is applied while hresetn is seen low. A request dropped by hresetn can still look high
  // here for three edges, and this closes that window before a restore can touch the register.
  assign commit_waiting = request_seen & ~acknowledge;
  assign apply = commit_waiting & set_boundary & host_running & ~reset;

  // Only a reset of both sides clears the acknowledge. A core reset alone keeps it, so that hclk
  // still sees the handshake end, and the core then asks again through settings_valid.
  always_ff @(posedge clk) begin
    if (reset && !host_running)
      acknowledge <= 1'b0;
    else if (apply)
      acknowledge <= 1'b1;
    else if (!request_seen)
      acknowledge <= 1'b0;
  end

  // SETTINGS
  always_ff @(posedge clk) begin
    if (reset) begin
      settings <= CONFIG_DEFAULT;
      settings_valid <= 1'b0;
    end else if (apply) begin
      settings <= commit_settings;
      settings_valid <= 1'b1;
    end
  end

  // CHECKS
  always_ff @(posedge hclk) begin
    if (hresetn) begin
      assert (request == (state == SEND));
      assert (!commit_load || commit_ready);
      assert (!(held && (carrying || commit_load)));
    end
  end

endmodule
