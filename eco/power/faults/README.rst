Faults of the power checks
==========================

Each patch here is a deliberate fault that made one of the checks in ``eco/power/checks`` fail once. The RTL faults apply with ``patch -p1`` to a copy of the overflow change's sources (``build/metal/src``), where they stand in for a wrong clock gate, and the ``checks_*`` faults to the project root. The bench with the checks then ran through the sign-off's bench check alone, as ``make power-checks`` runs it. They were run by hand and are not yet a make target.

========================================  ===============================================  =================
Fault                                     Message                                          Runs failed
========================================  ===============================================  =================
``sram_port0_enable_low``                 csb0 low at an edge with no clk0 edge            12 of 12
``sram_port0_no_trailing``                no clk0 edge at the edge after a port 0 write    12 of 12
``sram_port1_enable_low``                 csb1 low at an edge with no clk1 edge            12 of 12
``checks_wrapper_only``                   the same, from the wrapper's binding alone       12 of 12
``bank_capture_on_modify``                capture_word does not take the read data         11 of 12
``bank_history_updates_only``             the newest entry does not take a write           12 of 12
``bank_older_on_older_valid``             older_word does not take the newest word         11 of 12
``bank_drain_no_return_to_zero``          drain_data non-zero with drain_valid low         10 of 12
``bank_drain_gate_closed_in_reset``       drain_data non-zero with drain_valid low         random start only
``stream_entry5_enable_low``              stream buffer head differs from the word pushed  12 of 12
``response_fill_enable_low``              response queue head differs                      8 of 12
``response_address_entry_low``            response queue head differs                      8 of 12
``merge_column3_upstream_only``           arrival_data differs from the drain word         11 of 12
``control_bus1_writes_only``              slice pins differ from the pipeline's input      7 of 12
``response_merge2_merge1_only``           return_data differs from the response            6 of 12
``bank_engine_renamed``                   the build stops                                  all
``bank_engine_renamed_file``              bound to 0 bank engines                          all
``checks_reference_by_assign``            saw no port 0 write                              all
``checks_wrapper_reference_read_cycles``  macro and wrapper edge counts differ             all
========================================  ===============================================  =================

The drain gate that stays shut in reset (review item PW-1) shows only from a random register start (``+verilator+rand+reset+2``), since the bench's RTL runs start from zero.
