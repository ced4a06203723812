ECO of the kit update on the re-closed layout
=============================================

The ECO stage of ``runs/eco_first.rst`` ran unchanged on the layout re-closed with the string-start RTL
(``runs/closure_string_starts.rst``, layout of commit d99363b), with the platform that ``make kit-update``
writes: ``make kit-update eco eco-views`` on 8 threads took 3 minutes 32 seconds, the ECO stage itself 87
s. The base has no banned instance, so the ECO again came down to repair under the new extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - banned instances, base / after the ECO
     - 0 / 0 (netlist and DEF, ``make eco-banned-check``)
   * - cells added
     - 2 slew buffers (``load_slew26561`` BUFx2, ``load_slew26562`` BUFx3)
   * - cells resized in place
     - 2 (``_112564_`` INVx5 to INVx2 SLVT, ``rebuffer6965`` BUFx5 to BUFx2 SLVT)
   * - cells moved or removed
     - 0, so the sign-off's frozen placement needs no exception
   * - nets routed again
     - 6, with no router marker before or after fill
   * - gcell edges over the adjusted capacity
     - 7, all left from the base's global route
   * - die, macros, pins and supply wires against the base
     - unchanged (``make eco-frozen-check``)

Worst slack by path group, in ps, from the stage's own reports (``build/eco/reports``). Every TNS is 0.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - group
     - base, kit RC
     - base, updated RC
     - after the ECO
   * - func, SS, setup
     - core_clk
     - +14.0
     - +10.3
     - +10.3
   * - func, SS, setup
     - hclk
     - +427.8
     - +397.9
     - +397.9
   * - func, SS, setup
     - path delay
     - +77.9
     - +61.2
     - +61.2
   * - func, SS, setup
     - asynchronous
     - +714.2
     - +705.4
     - +705.4
   * - func, SS, hold
     - core_clk
     - +24.7
     - +24.4
     - +24.4
   * - func, FF, setup
     - core_clk
     - +195.8
     - +192.0
     - +192.0
   * - func, FF, hold
     - core_clk
     - +12.1
     - +11.5
     - +11.5
   * - func, FF, hold
     - hclk
     - +12.8
     - +12.9
     - +12.9
   * - shift, SS, setup
     - core_clk
     - +5,965.9
     - +5,931.1
     - +5,931.1
   * - shift, FF, hold
     - core_clk
     - +12.1
     - +11.5
     - +11.5
   * - shift, FF, hold
     - asynchronous
     - +41.0
     - +42.4
     - +42.4

The 10% of wire capacitance took 3.7 ps from the worst core_clk setup path at SS and 16.7 ps from the
bus reset's bound (path delay). Every end still met with margin, so setup and hold repair found nothing to
do. The slew repair on the higher capacitance added the two buffers and, on two nets that it rebuffered,
took smaller SLVT cells. The repair stage of the base had left hold at FF at +12.1 ps, above the ECO's 10 ps
margin, so no hold buffer was needed, where the ECO of the layout of fb2c68c took 55.
