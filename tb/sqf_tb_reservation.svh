// ============================================================================
// sqf_tb_reservation.svh registrant reservation types on every namespace
// ============================================================================

  // ===========================================================================
  // Types 3 to 5 on every namespace
  // ===========================================================================

  // The holder and the single registrant move with the type, so across the
  // three rounds every host of every namespace sends a read and a write while
  // it is neither holder nor registrant of a registrant type.
  task automatic reservation_types_phase();
    int holder;

    $display("PHASE reservation types after reservation: core edge %0d, %0d SQEs accepted", core_edge, accepted_total);

    for (int kind = 3; kind <= 5; kind++) begin
      for (int n = 0; n < NAMESPACES; n++) begin
        holder = (n + kind) % 8;
        set_reservation(n + 1, kind, holder, 1 << ((holder + 1) % 8));
      end
      wait_cycles(40);

      for (int n = 0; n < NAMESPACES; n++) begin
        for (int h = 0; h < 8; h++) begin
          void'(submit(40 + h, 8'h02, 0, n + 1, 64'h80_0000 + 64 * longint'(n * 16 + h * 2), 0));
          void'(submit(40 + h, 8'h01, 0, n + 1, 64'h80_0000 + 64 * longint'(n * 16 + h * 2 + 1), 0));
        end
      end
      for (int h = 0; h < 8; h++)
        ring(40 + h);
      drain(5000, $sformatf("reservation type %0d on every namespace", kind));
    end

    finish_traffic("reservation types on every namespace");
  endtask
