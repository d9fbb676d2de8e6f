Antenna rounds after detailed routing
=====================================

The second whole sign-off run (commit 0559632) kept one antenna violation,
``net13415`` on Metal3 into ``u_ctx7.u_port.u_capture_gate.u_cell/GATE``,
ratio 398.7 against 200. The net runs about 445 um from a ``buf_1`` placed
by repair to the clock gate of ``u_ctx7``'s capture register, and the
final database shows no diode on it. The ECO's antenna loop found 29, 2
and 3 violating nets before its three rounds and stopped at its round limit
with this one left: each round's reroute moved wires of nets that had
passed before, and the diodes of that round were placed with a margin of
10 only, so a rerouted wire was over the limit again. Global route had
ended with no violation at the same margin, and detailed routing then
found 21.

Fix
---

- Global route repairs antennas at a ratio margin of 30 (commit 2ddfd2e).
- Detailed routing runs up to two antenna rounds itself, so that the ECO
  starts from clean wires, and the ECO up to three. Each round takes the
  filler out, places diodes at a margin of 30 and routes again
  (``flow/lib/route.tcl``).

Check on the second run's database
----------------------------------

The new procedure ran once on the second run's ECO database
(``5_2_eco.odb``, 3 threads), with a full detailed route and then its
rounds::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 1 net violations.
  [INFO GRT-0015] Inserted 1 diodes.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  Antenna rounds: 1

The diode on ``net13415`` cleared it in one round, with no new violation
and no routing marker. This run checked the procedure only; the whole run
with it is recorded with the third sign-off run.
