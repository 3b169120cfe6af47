clean-8: the partition ECO routing every net again, on the RTL of 591bedd
=========================================================================

The partition was built in the project's working folder (not a clean clone) on the RTL of
``591bedd``, with ``make link-signoff`` at four threads (eight for the routing stage and the ECO).
Its routing stage ended with 0 markers and no open net. The ECO ran with the script of ``02de17c``,
which takes the wires off every net and routes the whole partition again from a fresh global route,
since routing the routed database again in a new session had stood at about 240 to 290 markers
(record clean-7).

The first round
---------------

.. code-block:: text

   7_3_eco_before: setup WNS -0.150 ns, TNS -2.43 ns (slow); hold WNS 0.138 ns (slow), -0.157 ns (fast)
   ECO: 0 of 40 port buffers across the SRAM stack moved
   ECO: 12 delay cells for hold
   ECO: 31 nets changed, every net routed again
   [INFO DRT-0199]   Number of violations = 11499.      (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 0 markers and 0 antenna nets left
   open nets: 0 ()

The round took 66 minutes, most of it in the detailed route. Sign-off's extraction of its database
read, in the second round's log:

.. code-block:: text

   7_4_eco_before: setup WNS 0.025 ns, TNS 0.00 ns (slow); hold WNS 0.039 ns (slow), 0.034 ns (fast)

The second round
----------------

The second round stopped in its hold step with RSZ-3017 (``insertBufferBeforeLoad``) on
``phy_word_a[34]$_DFF_PN0_/D``, after three delay cells. The net into that pin crosses the SRAM stack
and was held for the repair. A trial on the first round's database showed the cause: with the net's
hold flag set, ``insert_buffer`` stopped with RSZ-3017, and with it cleared the cell went in. The
hold step now clears the flag of the load's net for its insertion (``b1b9760``). A round whose
extraction already meets setup and hold at both corners, with no slew or capacitance violation,
now writes its database unchanged (``25a368b``), since each round routes every net again.

The run was not continued: the RTL mend of ``9fc87e0`` needs a new layout from synthesis (record
clean-9). This run has no final database, views or sign-off.
