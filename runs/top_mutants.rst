Surviving mutants of the top
============================

The top's mutant draw catches 26 of 30 mutants and 15 of 20 in control
logic, against bars of 26 and 14. We went through the nine survivors to find a
test at the ports for each one, so that the bench has margin before it is
frozen. None of them has such a test. Three are now proved to change nothing
at the boundary of their unit. Four more rest on a reading of the RTL. The
last two change an outcome that the interface specification leaves open, and
a test of the specified behaviour cannot tell them from the design. The counts
stay as they were.

Run
---

At c54ee09, ``signoff run signoff/shimla_sdt.toml --only mutants``, 421 s::

    PASS  mutants      2 of 2 items passed, 421 s
          note: survivor 2 (all): rtl/sdt_tap.sv:202: '!bist_request' inverted, in the logic of u_tap.start_pending
          note: survivor 15 (all): rtl/sdt_front_end.sv:141: u_head3.u_front_end.refetch_pending stuck at 1
          note: survivor 23 (all): rtl/sdt_zone_tracker.sv:539: u_head0.u_zone_tracker.sram_req stuck at 1
          note: survivor 29 (all): rtl/sdt_resampler.sv:380: u_head3.u_resampler.phase1_stage1[2] stuck at 0 in 'if (issue) begin', ...
          note: survivor 96 (control): rtl/sdt_zone_tracker.sv:113: bit 6 of 'token_count + 10'd1' inverted, ...
          note: survivor 98 (control): rtl/sdt_resampler.sv:342: 'state == IDLE' stuck at 0, in the logic of u_head3.u_resampler.pop_next
          note: survivor 100 (control): rtl/sdt_sram_2p.sv:59: ...u_deficit.quiet stuck at 0 in '~quiet', in the logic of ...macro_dout
          note: survivor 109 (control): rtl/sdt_head_regs.sv:259: u_head1.u_regs.density_req is never reset
          note: survivor 110 (control): rtl/sdt_zone_tracker.sv:629: u_head0.u_zone_tracker.host_issue inverted as the condition of ...

Proofs
------

``python3 scripts/mutant_proofs.py`` builds each proof from ``rtl/`` under
``build/mutant_proofs`` and runs it with Yosys and SymbiYosys (yices), in
about 100 s::

    mutant 98: proved (build/mutant_proofs/mutant_98/prove.log)
    mutant 29: proved (build/mutant_proofs/mutant_29/prove.log)
    mutant 110: proved (build/mutant_proofs/mutant_110/prove.log)

Mutant 98 is an equivalence of the whole resampler, register by register.
Mutants 29 and 110 add the mutated register to a copy of their unit as a
shadow of the real one, and prove by k-induction from reset that the shadow
equals the real register wherever its value is used. Each method was checked
on a change that does matter: a shadow of 29 that also clears the bit on load
fails at induction, mutant 110 without the host rule fails five cycles
after reset, and a changed ``release_room == 1`` term in ``pop_next``
leaves two cells unproven.

Verdicts
--------

==========  =========================================  ====================================
Mutant      Change                                     Verdict
==========  =========================================  ====================================
2           TAP start request dropped near a raise     spec leaves the outcome open
15          density word 0 read again while idle       argument: read data never used
23          zone memory read in every free cycle       argument: read data never used
29          odd phase bit cleared between pairs        proved
96          beat count runs in another order           argument: ends on the same beat
98          IDLE term of the window release            proved equivalent
100         deficit read not gated in quiet cycles     argument: no read meets a quiet cycle
109         density request kept through rst_n         spec leaves the outcome open
110         read half loaded while no access issues    proved, under the one-access rule
==========  =========================================  ====================================

**Mutant 2.** ``start_pending`` is cleared while a request is raised and not
yet acknowledged, so a second Update-DR that arrives in the two tck edges
after ``bist_request`` rises is merged into the first. With the core out of
reset the acknowledge returns within one tck cycle, and two Update-DRs with a
bit shifted in between are at least five tck cycles apart, so the window is
never met. Only a start held across ``rst_n`` (the BIST controller shows its
acknowledge high in reset) raises a request at a moment that an Update-DR can
meet. Even then both starts are judged within about 300 ns of each other, and
the merged one differs only if the first is refused and the second accepted.
The specification does not say in which cycle a start's conditions are taken,
nor what a start requested while the core is in reset does. A sweep of 80
trials of that case (start in reset, second start across the release, a head
read at four moments) gave the same status with and without the mutant; in one
trial the design itself ended with the start refused.

**Mutant 15.** With ``refetch_pending`` held at 1 the front end reads density
word 0 in every cycle without a line, a beat read, a host access or a recent
BIST. Word 0 is what the original holds there anyway, from beat 1022 or from
its single refetch, and every refetch of the original follows the same events
(host access, BIST, reset). Reads never change the memory, so the first beat
of every processed line sees the same word.

**Mutant 23.** With ``sram_req`` at 1 the zone memory also reads the refill
address in every cycle that the tracker leaves free. Writes are unchanged. A
read issued in cycle t reaches the output register in cycle t+2, and a read in
cycle t+1 changes the macro's output only as the register takes the old one,
so the fill, host and resampler reads see the same data. BIST uses its own
port, and the reads stay gated in the quiet cycles. In test mode with the
memories kept out of BIST both versions fail the zone memory.

**Mutant 29.** The bit is cleared only on the hold path, in cycles after
which no pair was issued, while the tap stage takes ``phase1_stage1`` in the
cycle straight after an issue. The proof shows that the odd nozzle's value is
equal whenever ``rs_valid`` is 1. The deficit integrator takes ``rs_value``
in other cycles too, but every write-back and event is gated by its own valid.

**Mutant 96.** With bit 6 of the increment inverted, the count started at 1
by ``comb_first`` reaches 1023 for the first time before beat 1023 of the
line, as the original does (all 1,023 steps enumerated). Every run of the
count starts with ``comb_first``, because a processed line begins with beat 0
and the beat counter is cleared by ``rst_n``, and lasts exactly 1,024 beats,
so ``closing`` rises on the same beat.

**Mutant 98.** In IDLE the window keeps beat 0, so the release room is never
positive and ``pop_next`` is 0 without the IDLE term. Proved equivalent.

**Mutant 100.** Port B of deficit memory 0 is read only by a processed line
and by a host read. Its wrapper is quiet in the two cycles around a change of
BIST_EN, which happens at a BIST start or end, or when ``test_mode`` changes
during BIST. A start needs every head drained and no host request pending,
RUN = 1 is refused while BIST is busy, and the head refuses memory accesses
while its BIST enable is high and for three cycles after. No read reaches the
memory in a quiet cycle.

**Mutant 109.** ``density_req`` keeps its value through ``rst_n``. If the
reset falls in the one cycle where a host density write of head 1 is on its
way to the memory, the write lands, where the design drops it. A write cut by
``rst_n`` one cycle later lands in the design too, and both answer ERROR. A
sweep of 24 reset moments across one write showed the word changed from the
ninth moment on with the mutant and from the twelfth on without it, always
with ERROR. The specification keeps the memories through ``rst_n`` and ends
the cut transfer with ERROR, and does not say whether the write lands.

**Mutant 110.** ``host_addr`` changes only with a new zone request, and the
next request reaches the tracker only after the last one was answered
(interface specification, Partition ports: at most one request outstanding to
each head). Proved under that rule.

Results
-------

==========================  ==============  ==============
Figure                      Before          After
==========================  ==============  ==============
Mutants, all                26 of 30        26 of 30
Mutants, control            15 of 20        15 of 20
Proved unchanged            0               3
Bench, all runs             11.3 s          11.3 s
Coverage, lines, branches   98.8%, 98.0%    98.8%, 98.0%
==========================  ==============  ==============

The bench is unchanged, so the draw's margin is still none on the all-units
bar and one mutant on the control bar. The proofs are at unit level: mutant
29's proof stops at the resampler's outputs, and mutant 110's takes the
one-access rule as an assumption, not proved on the head. The specification
should say whether a memory write cut by ``rst_n`` may land, and what a BIST
start requested while the core is in reset does.
