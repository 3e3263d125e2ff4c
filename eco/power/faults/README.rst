Faults of the power checks
==========================

Each patch here is a deliberate fault that made one of the checks in ``eco/power/checks`` fail once. The RTL faults apply with ``patch -p1`` to a copy of the lower-power sources (``build/power/src`` as ``make power-sources`` leaves it), where they stand in for a wrong clock gate, and the ``checks_*`` faults to the project root. The SRAM check binds the wrapper's ``reset_n``, which only the patched wrapper has, so the faults can no longer go on the overflow change's copy. The bench with the checks then ran in a copy of the project through the sign-off's bench check alone, as ``make power-checks`` runs it. They were run by hand and are not yet a make target.

==========================================  =========================================================  =================
Fault                                       Message                                                    Runs failed
==========================================  =========================================================  =================
``sram_port0_enable_low``                   reset_n low at an edge with no clk0 edge                   12 of 12
``sram_port0_no_write``                     csb0 low at an edge with no clk0 edge                      12 of 12
``sram_port0_no_closing_edge``              csb0 registered low with no clk0 edge to close it          12 of 12
``sram_port0_no_held_read``                 csb1 low at an address whose port 0 write is still held    3 of 12
``sram_port0_shut_in_reset``                reset_n low at an edge with no clk0 edge                   12 of 12
``sram_port1_enable_low``                   reset_n low at an edge with no clk1 edge                   12 of 12
``sram_port1_no_read``                      csb1 low at an edge with no clk1 edge                      12 of 12
``sram_port1_no_closing_edge``              csb1 registered low with no clk1 edge to close it          12 of 12
``sram_port1_shut_in_reset``                reset_n low at an edge with no clk1 edge                   12 of 12
``checks_wrapper_only``                     the held write, from the wrapper's binding alone           3 of 12
``bank_capture_on_modify``                  capture_word does not take the read data                   11 of 12
``bank_history_updates_only``               the newest entry does not take a write                     12 of 12
``bank_older_between_writes``               older_word does not take the newest word                   11 of 12
``bank_drain_no_return_to_zero``            drain_data non-zero with drain_valid low                   10 of 12
``bank_drain_gate_closed_in_reset``         drain_data non-zero with drain_valid low                   random start only
``stream_entry5_enable_low``                stream buffer head differs from the word pushed            12 of 12
``response_fill_enable_low``                response queue head differs                                8 of 12
``response_address_entry_low``              response queue head differs                                8 of 12
``merge_column3_upstream_only``             arrival_data differs from the drain word                   11 of 12
``control_bus1_writes_only``                slice pins differ from the pipeline's input                7 of 12
``response_merge2_merge1_only``             return_data differs from the response                      6 of 12
``bank_engine_renamed``                     the build stops                                            all
``bank_engine_renamed_file``                bound to 0 bank engines                                    all
``checks_reference_by_assign``              saw no port 0 write or port 1 read                         all
``checks_wrapper_reference_read_cycles``    a port select with no port clock edge at the wrapper       all
==========================================  =========================================================  =================

Notes on single rows:

* ``sram_port0_enable_low`` and ``sram_port1_enable_low`` shut a port's gate for good, and the reset check fires first because the bank's reset reaches the wrapper before any access. ``sram_port0_no_write`` and ``sram_port1_no_read`` drop only the access term and show the select checks.
* The two closing faults drop the copy's term (``write_held``, ``read_held``) from the port's enable. The check at the macro pins stops every run at the first edge without an access after one.
* The closing checks start at each port's first edge. A port that is not clocked in reset (``sram_port0_shut_in_reset``, ``sram_port1_shut_in_reset``) therefore fails the reset check at the wrapper and not a closing check at the pins.
* ``sram_port0_no_held_read`` adds a copy of the write address to the wrapper and drops port 0's closing edge only where port 1 reads the held address. The held-read check is tested before the closing check at the same edge, so it fires first. Only the ``forwarding``, ``enables`` and ``overflow`` runs read an address at the edge after its write, and the other nine pass. ``checks_wrapper_only`` was run together with it.
* ``bank_drain_gate_closed_in_reset`` (review item PW-1) shows only from a random register start, since the bench's RTL runs start from zero. With ``+verilator+rand+reset+2`` added to every run, 12 of 12 runs failed, and the sources without a fault passed all 12 from the same start. From the zero start the fault passes all 12.
* ``bank_engine_renamed_file`` deletes ``rtl/bank_engine.sv``, so its run takes a design file that lists ``rtl/bank_unit.sv`` in its place.
* ``checks_wrapper_reference_read_cycles`` stops 11 runs at the wrapper's csb0 select check and the ``saturation`` run at the compare of the macro and wrapper edge counts.
* ``bank_history_updates_only`` and ``bank_older_between_writes`` no longer applied after c8 rewrote the comment above the history enables, and ``bank_engine_renamed_file`` no longer applied after c9 changed the bank engine. All three were made again on the current sources with the same change. ``sram_port0_enable_low`` and ``checks_wrapper_reference_read_cycles`` apply with a line offset.
