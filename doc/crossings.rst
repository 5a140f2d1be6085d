Clock-domain crossings
======================

Viseu-DMAP has two asynchronous clocks, clk_dmap (7.142 ns in the 140 MHz grade, 8.695 ns in
the 115 MHz grade) and hclk (20 ns).
Everything that passes between them goes through two modules,
``dmap_config_cdc`` and ``dmap_status_cdc``, except the memory self-test's
RUNNING and DONE flags, verdict and result, which the register slave takes
from ``dmap_mbist``. The only
other crossing is the datapath reset, which enters through ``dmap_reset_sync``. Every other
synchronizer is a ``dmap_sync`` instance with two flops, and its first stage
(``first_stage``) feeds the second and nothing else.

Both data crossings use the same four-phase handshake, and the dmap side is
always the requester. It raises ``request``, the hclk side answers with
``acknowledge``, the dmap side drops ``request`` and waits for
``acknowledge`` to fall before it starts again. One word moves per handshake,
held stable in a register without reset (``hold``) from the moment it is
loaded until the other side has taken it.

Crossings
---------

============================== ============ ======== ============================================================================
Signal                         From         To       Scheme
============================== ============ ======== ============================================================================
``dmap_rst_n`` (port)          asynchronous clk_dmap reset synchronizer, ``u_reset_sync``
config ``request``             clk_dmap     hclk     two flops, ``u_request_sync``
config ``up``                  clk_dmap     hclk     two flops, ``u_up_sync``
config ``cfg_valid``           clk_dmap     hclk     two flops, ``u_valid_sync``
config ``acknowledge``         hclk         clk_dmap two flops, ``u_acknowledge_sync``
config ``pending``             hclk         clk_dmap two flops, ``u_pending_sync``
config ``up_h``, inverted      hclk         clk_dmap two flops, ``u_down_sync``
config ``hold``                hclk         clk_dmap held data into ``cfg_word``, enabled by ``u_acknowledge_sync``
status ``request``             clk_dmap     hclk     two flops, ``u_request_sync``
status ``up``                  clk_dmap     hclk     two flops, ``u_up_sync``, output ``dmap_up_h``
status ``acknowledge``         hclk         clk_dmap two flops, ``u_acknowledge_sync``
status ``dmap_up_h``, inverted hclk         clk_dmap two flops, ``u_down_sync``
status ``hold``                clk_dmap     hclk     held data into ``status_h``, enabled by ``u_request_sync`` and ``dmap_up_h``
config ``hold``, self-test     hclk         clk_dmap held data into ``mbist_start`` and ``mbist_command``, enabled by
                                                     ``u_acknowledge_sync``
self-test ``answer``           clk_dmap     hclk     two flops, ``u_answer_sync``
self-test ``taken``            hclk         clk_dmap two flops, ``u_taken_sync``
self-test ``running``          clk_dmap     hclk     two flops, ``u_running_sync``
self-test ``done``             clk_dmap     hclk     two flops, ``u_done_sync``
self-test ``refused``          clk_dmap     hclk     held data into ``refused_shown`` and ``own_test``, enabled by
                                                     ``u_answer_sync``
self-test result               clk_dmap     hclk     held data (``mask``, ``first_array``, ``first_row``) into the
                                                     register slave's copy, enabled by ``u_done_sync`` high with
                                                     ``u_running_sync`` low
============================== ============ ======== ============================================================================

``hresetn`` is not synchronized. AHB releases it on an hclk edge and it is
timed as an AHB input, so the first transfer after its release is taken.
``scan_mode`` and ``scan_en`` are static in functional mode.

Normal operation
----------------

Configuration. An AHB write of CONFIG sets ``pending`` on the edge that
writes the register. The dmap side sees ``pending``, raises ``request``, and
the hclk side loads ``hold`` from CONFIG on the edge where it first sees the
request, clears ``pending`` and raises ``acknowledge`` on the same edge. A
CONFIG write on that same edge keeps ``pending`` set, so the old word crosses
now and the new one in the next handshake. The dmap side copies ``hold`` into
``cfg_word`` on the edge where it first sees ``acknowledge``, sets
``cfg_valid`` and drops ``request``. The dmap side also requests on its own
while ``cfg_valid`` is low, that is after its reset.

Status. The dmap side loads ``hold`` from the status word and raises
``request`` on the same edge, then repeats as soon as the previous handshake
has closed. The hclk side copies ``hold`` into ``status_h`` on the edge where
it first sees the request, pulses ``status_update_h`` in the next cycle and
raises ``acknowledge``. The events (block done, misplaced ``cell_first``)
travel as 16-bit counts, so two events between words are both counted, and
the register slave sets an interrupt bit when a count differs from the
previous word.

``cfg_current_h`` (STATUS.ACTIVE) is high when nothing is pending, no
configuration handshake is open and the synchronized ``cfg_valid`` is high.
The first capture after a dmap reset drops ``request`` and raises
``cfg_valid`` on one clk_dmap edge. ACTIVE needs both, so it stays low
whichever of the two synchronizers takes its change first, and it is read,
not kept. The self-test's outcome is the other place where the hclk side acts
on levels that change on one clk_dmap edge ("Self-test answer" and
"Self-test result" below).

========================================================== ===================================== ===============
Figure                                                     Cycles                                Measured
========================================================== ===================================== ===============
CONFIG write edge to ``cfg_word``                          2 to 3 hclk and 4 to 6 clk_dmap       77 to 108 ns
CONFIG write edge to ``cfg_current_h`` high                about 8 hclk                          at most 162 ns
status word period                                         8 hclk                                160 ns
status word age at ``status_update_h`` (load to update)    about 4 hclk                          at most 82 ns
dmap reset to ``cfg_valid``                                at most 9 hclk and 9 clk_dmap edges   165 ns after
                                                                                                 the release
dmap reset to ``dmap_up_h`` and ``cfg_current_h`` low      at most 3 hclk edges                  checked
========================================================== ===================================== ===============

The measured figures are the largest that the testbench saw; they are not
bounds. "Bounds" below gives the worst cases, which the interface notes
("Registers") use for BLOCKS, FRAMING and an event's IRQ_STATUS bit.

Bounds
------

A level that a flop changes on one clock's edge is taken by the two-flop
synchronizer's first stage at the latest on the second edge of the receiving
clock, since the 7 ns bound is shorter than either period. The second stage
holds it one edge later, and logic that acts on it registers its action on
the edge after that. Every crossing below is therefore counted as at most four
receiving periods from the source edge to the edge that acts, T_h for hclk
(20 ns) and T_d for clk_dmap (7.142 ns at 140 MHz, 8.695 ns at 115 MHz).

Count to BLOCKS or FRAMING. The count changes on the clk_dmap edge after the
edge that takes the block's last beat or the misplaced ``cell_first``. In the
worst case that is the edge of a status load, which takes the old count. That
handshake closes (request to hclk, acknowledge to clk_dmap, request low to
hclk, acknowledge low to clk_dmap: 8 T_h + 8 T_d), the next load takes the new
count, and the hclk side captures it one crossing later (4 T_h). The copy is
therefore renewed at most 12 T_h + 9 T_d after the port edge: 304 ns
(15.2 hclk cycles) at 140 MHz and 318 ns (15.9 hclk cycles) at 115 MHz. The
event's IRQ_STATUS bit is set on the next hclk edge, after the update pulse.

CONFIG write to STATUS ACTIVE. The worst case is a write on the edge that
loads ``hold`` for an earlier handshake: ``pending`` stays set, that handshake
closes (acknowledge to clk_dmap, request low to hclk, acknowledge low to
clk_dmap: 4 T_h + 8 T_d), the dmap side requests again (4 T_h), and the new
handshake carries the word (acknowledge to clk_dmap, request low to hclk:
4 T_h + 4 T_d), after which ``cfg_current_h`` is high. That is at most
12 T_h + 12 T_d, 326 ns at 140 MHz and 344 ns at 115 MHz, so a read of STATUS
whose data phase begins on the 16th hclk edge after the write's edge (140 MHz)
or on the 17th (115 MHz) shows ACTIVE. The bound holds for every write that
finds a handshake open or closing; a write to an idle crossing waits for one
handshake alone.

Why the held words are stable
-----------------------------

Configuration. ``hold`` loads only on an edge where the hclk side sees the
request while ``acknowledge`` is low, and ``acknowledge`` rises on that same
edge. The dmap side captures two or three clk_dmap edges later, at least two
clk_dmap periods after the load: 14.3 ns in the 140 MHz grade and 17.4 ns in
the 115 MHz grade. ``hold`` cannot load again before ``acknowledge`` has
fallen, which needs the request to fall, which the dmap side does only when it
captures.

Status. ``hold`` loads only when the dmap side starts a request, with its
synchronized ``acknowledge`` low. The hclk side captures two or three hclk
edges later, at least 40 ns after the load, and the dmap side does not load
again until it has seen that capture's ``acknowledge``.

Self-test start. The start and the INJECT fields written with it travel in
the configuration ``hold`` beside CONFIG and are captured on the same edge as
``cfg_word``. A write of MBIST_CTRL with START and the key loads the fields
into a register of their own, sets ``pending`` like a CONFIG write, and sets
``start_pending``, which ``hold`` carries to the dmap side, where it becomes a
one-cycle start. Every start that is captured loads its fields into
``mbist_command``. The self-test claims a start on the next clk_dmap edge if no
test is claimed or running after the capture edge, and copies the fields for
its test on that edge under that condition, so a start refused during a test
leaves the running test's fields, and a start that arrives on the edge at which
a test ends runs with its own.
``start_pending`` is cleared when ``hold`` takes it, and on the edge after the
synchronized link flag falls, so a start that waits when the dmap domain goes
down never runs after the reset, while one written later waits for the link
as CONFIG does.

Self-test answer. Each start that arrives is taken or refused one or two
clk_dmap edges later, and that decision raises ``answer``. ``answer`` and
``taken`` form a four-phase handshake of their own, so a dmap reset clears
``answer`` without raising a false one. The verdict, ``refused``, is written
on the decision's edge and has no reset. The register slave takes it on the
edge where it first sees ``answer``, unless a later start waits to cross, and
clears the copy of the result and DONE there. A refusal shows REFUSED and
hides DONE until the next start, and an acceptance makes the test that it
began the one whose DONE is shown. A
start is loaded into ``hold`` only when no earlier one is undecided
(``start_due``) and the answer handshake is idle, so each answer belongs to
the last start that crossed, and ``refused`` stands still from the answer
until the next start's decision. ``start_due`` has no reset from ``hresetn``,
so that a start written after an AHB reset cannot overtake an answer under
way, and it clears while the link is down, since a dmap reset drops the
answer. The register slave takes no DONE while ``start_due`` is set. A
decision raises ``answer`` on the same clk_dmap edge on which RUNNING rises
and DONE falls, or on which a refused start meets a test's end, and the
synchronizers may take the two on different hclk edges. ``start_due`` stays
set until several hclk cycles after the answer has been taken, so the levels
have settled by then, and the DONE of the test before an accepted start, or
of a test that a refusal hides, is never shown.

Self-test result. ``mask``, ``first_array`` and ``first_row`` change only on
the self-test's gated clock while a test runs, and DONE is low then: they
clear 512 cycles after the test is accepted and take failures only from the
first compare on, and DONE rises on the edge of the last update. They have no
reset, so a dmap reset never changes them. RUNNING falls and DONE rises on
one clk_dmap edge, but each reaches its own synchronizer, which may take it
one hclk edge later than the other. The register slave therefore decides
from settled levels: it copies the result once, on the first edge where the
synchronized DONE is high and RUNNING low, if the test belongs to the last
start and no answer is due, and shows DONE from that edge on, so the copy is
complete whenever DONE reads one. RUNNING itself is only shown, and no
decision is taken on it. A dmap reset clears the copy and DONE on the
same edge. ``hresetn`` clears the copy and the DONE and RUNNING
synchronizers, and from its release the register slave takes the dmap side's
test as the last start's (``own_test`` resets high): the refilled
synchronizers show DONE with a fresh copy of the result if that test has
ended, whenever it ended, or RUNNING and later DONE if it still runs. Because
the decision waits for both levels, a test that ends while the two
synchronizers refill shows DONE whichever edge each takes the end on.

The held paths and every synchronizer input are bounded to 7 ns with
``set_max_delay``, under one period of the faster clk_dmap and well inside
those windows. Release 1.x bounded them at 8 ns, which the unit simulations
below still use as their largest input delay.

Reset of one side
-----------------

dmap reset alone. ``request`` and ``up`` go low, ``cfg_valid`` and
``cfg_word`` clear, and the hold registers keep their contents. The hclk side
sees ``up`` low within three hclk edges. It then drops ``acknowledge``, takes
no new capture or load, clears ``status_h``, and the register side holds its
event references at zero, the value the counts restart from. The dmap side keeps ``up`` low until it has seen the hclk side
report it down, and it starts no request until it has seen ``up`` come back
(``linked``). So every request after a dmap reset, however short, meets an
hclk side whose ``acknowledge`` is low and whose request synchronizer holds
only samples taken after the reset. The configuration then crosses again
without any AHB access, and the registers keep their values. The first status
word is compared with the zero references, so an event that the dmap side
counted before that word is still raised, and the reset itself raises none.

``hresetn`` alone. The hclk side's handshake flops (the request and up
synchronizers and ``acknowledge``) take no reset from ``hresetn``, so a
handshake in progress finishes normally and the configuration ``hold`` keeps
the word being captured. ``pending`` is set by the reset, so the defaults
cross next. ``status_h``, the update pulse and the reload flag are reset. A
status word acknowledged during the reset is dropped, and the first word after
it is a reload, so the old counts are not compared with zero. The self-test
answer handshake has no reset from ``hresetn`` either, and ``start_due``
keeps a start written after the release from crossing before an answer under
way has been taken. A test that runs goes on, and MBIST_STATUS shows it after
the release as "Self-test result" says.

A variant that also resets these flops with ``hresetn`` was simulated. With
synchronizer inputs delayed by up to the 8 ns bound, it captured status words
5 to 8 ns after their hold register changed, because an AHB reset let the hclk
side take a request that the dmap side had already given up on a stale
acknowledge. Leaving the handshake out of ``hresetn`` removes the case.

Power-up. The flops without reset follow the dmap side's reset state through
the synchronizers within three hclk edges. At power-up, and after scan test,
``dmap_rst_n`` must therefore be held low for at least three hclk cycles with
hclk running. Until then these flops are unknown in a four-state simulation.

Constraints
-----------

- ``set_max_delay 7`` (data path only) from each source flop to the
  ``first_stage`` of its synchronizer, for the fourteen two-flop synchronizers
  in the table. The two ``u_down_sync`` inputs pass through an inverter.
- ``set_max_delay 7`` for each held path: ``u_config_cdc.hold`` to
  ``cfg_word``, ``mbist_start`` and ``mbist_command``, ``u_status_cdc.hold``
  to ``status_h``, ``u_mbist.refused`` to ``refused_shown`` and ``own_test``,
  and the result registers to their copy.
- The crossing check lists the two-flop synchronizers as synchronizers, the
  held paths as qualified data, and ``dmap_rst_n`` as a reset.
- No scan chain may end on a ``first_stage`` flop.

Clock gates
-----------

``dmap_clock_control`` registers ``busy_next`` on the ungated clock beside the
seven root gates. The enable registers reset to one, so every gate is open while
``dmap_rst_n`` is asserted and the units see clock edges during reset. After
the release, a unit whose ``busy_next`` is high in cycle t receives the clock
edge that ends cycle t+1. The gate is the kit's latch-based cell, so an enable
that changes while the clock is high cannot glitch the gated clock.
``scan_en`` opens every gate.

Verification
------------

The crossings were simulated at unit level with random clock phases, random
one-sided resets of random length, a synchronizer model whose first stage
resolves either way within 1.5 ns of an input change, and optionally random
input delays up to 8 ns. Each run checks that no word is captured within
10 ns after its hold register changed, that ``cfg_current_h`` implies the dmap
side holds CONFIG, and that a status word is a reload exactly when a reset of
either side came since the previous word. These runs were made on the RTL
before the change that ends the reload after a dmap reset (specification, "RTL
freeze and outline"), and were not repeated. Events after a dmap reset are
covered by the bench's dmap_reset run since then.

=========================== ======================= ============================= ===============
Run                         Resets in an open       Result                        Seeds
                            handshake, per seed
=========================== ======================= ============================= ===============
configuration, 3000 cases   about 700 AHB, 950 dmap no error                      6, each model
status, 3000 cases          about 1000 AHB, 1500    no error                      6, each model;
                            dmap                                                  12 with delays
registers and crossings     40 AHB, 40 dmap         no event, configuration       5
together                                            crossed again, first access
                                                    after reset taken
=========================== ======================= ============================= ===============

Deliberate faults were caught: a hold register reset by ``hresetn``, an
unsynchronized acknowledge, no link after a dmap reset, ``pending`` not set by
``hresetn`` or lost on a load edge, no reload after either reset, and the
handshake reset by ``hresetn`` (status, with delays). The configuration
crossing with its handshake reset by ``hresetn`` passed, as expected from its
margin of about 22 ns. Gate-level behaviour and real metastability are not covered by
these runs.
