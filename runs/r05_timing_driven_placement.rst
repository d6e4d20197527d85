Run 05: timing-driven placement with setup repair
=================================================

Global placement became timing-driven and the placement stage runs
repair_timing at the slow corner after repair_design.  Core side 2,419 um,
LANES = 5, the map of run 03.

::

   repair_timing   start  wns -3.368  tns -693.9  559 endpoints
                   final  wns -2.540  tns -342.5  536 endpoints
   after detailed placement  wns -3.25  tns -460.7

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack ns
     - failing endpoints
   * - replay_ctrl
     - -3.25
     - 274
   * - spi_regs (IRQ from replay_ctrl's counters)
     - -2.42
     - 4
   * - weight_adapt B
     - -1.33
     - 110
   * - beamformer
     - -1.27
     - 88
   * - gardner_timing
     - -1.10
     - 13
   * - weight_adapt A
     - -0.82
     - 55

replay_ctrl had already been pipelined in the RTL while this run was under
way (it was synthesized from the earlier RTL).  The beamformer and
adaptation paths start at the beamformer's queue head, read the queue
through a wide multiplexer and go straight into the Booth multiplier of
weight_adapt or of the beamformer, so their operands are now registered in
the RTL.

The flow's own check found 2,688 supply pins without a net on buffers that
repair had added after the last global_connect::

   supply_pins        FAIL  2688 supply pins without a net wire47921/VDD ...

The placement and clock-tree stages now run global_connect before they save.
