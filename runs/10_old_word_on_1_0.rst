Old words on a stale lane
=========================

The specification now settles a word older than L on a lane that has left the joined state but is still recent
(section "Lane ingress"): a hit is dropped and counted in LATE, a marker is dropped without a count, and the word
neither moves L nor joins, even when it is at or after R. The interface document gives the outcome at the ports and
registers under "Requests that meet". The 1.0 lane ingress keeps such a word when its two extensions agree and it is
at or after R, so the hit is stored, L moves backward and the lane joins. The reference model already dropped the word
as late and left L alone, and it needed no change.

The new ``old_word`` run drives the case on lanes 1 and 3. Their modules have offsets of -32 and +32 cycles and their
boards stamp 2 cycles behind lanes 0 and 2, so their watermarks stand 34 cycles behind the leading lane while their
hits on the +32 module stand 30 cycles ahead of it. All four lanes join, and a LAG_LIMIT of 22 written in traffic
makes lanes 1 and 3 stale by lag while they keep sending. Each of them is then sent a hit one cycle older than its last
word, at or after the release time, with a partner on the other plate that it would pair with if it were kept. Pairs
of the two stale lanes go on before and after the old words, and both lanes join again on their next hit once
LAG_LIMIT is back at 256. The run reads LATE1 and LATE3 after the old words and STATUS in each phase, and it checks
every event and the final counters against the model, in 9,496 core cycles.

Run on the 1.0 RTL
------------------

In Verilator, built as ``make bench-verilator`` builds it, with ``+keep_going``, the run fails on what the case
changes. Both old hits are stored and paired with their partners, LATE1 and LATE3 (registers 31 and 33, in hexadecimal
as the testbench prints them) stay at 0, SINGLES0 and SINGLES1 (20 and 21) read one more than the model, and PROMPT
(22) reads two more::

    BENCH FAIL: event not expected:  prompt p0 m3 (20,20) 505 keV t ab7f, p1 m4 (18,8) 506 keV, dt 0, seq 37 (test old_word, cycle 2826)
    BENCH FAIL: event not expected:  prompt p0 m0 (7,15) 508 keV t b97f, p1 m7 (20,20) 505 keV, dt 0, seq 38 (test old_word, cycle 2882)
    BENCH FAIL: register 31 reads 00000000, expected 00000001 under mask ffffffff (test old_word, cycle 3265)
    BENCH FAIL: register 33 reads 00000000, expected 00000001 under mask ffffffff (test old_word, cycle 3595)
    BENCH FAIL: register 20 reads 0000007a, expected 00000079 under mask ffffffff (test old_word, cycle 6195)
    BENCH FAIL: register 21 reads 0000007a, expected 00000079 under mask ffffffff (test old_word, cycle 6525)
    BENCH FAIL: register 22 reads 0000007a, expected 00000078 under mask ffffffff (test old_word, cycle 6855)
    BENCH FAIL: register 31 reads 00000000, expected 00000001 under mask ffffffff (test old_word, cycle 8836)
    BENCH FAIL: register 33 reads 00000000, expected 00000001 under mask ffffffff (test old_word, cycle 9166)
    cuttyhunk_tb: PROMPT 122 DELAYED 0 MULTIPLE 0 MASKED 0 EVENT_DROP 0, 120 events received, 0 dropped after a flush
    BENCH FAIL: events sent 120 + dropped after a flush 0 + EVENT_DROP 0 differ from PROMPT + DELAYED - MULTIPLE - MASKED = 122 (test old_word, cycle 9496)
    BENCH FAIL: 10 checks failed (test old_word, cycle 9496)

The four-state simulator gives the same ten failures, and without ``+keep_going`` both simulators stop at the first
line. The ten runs of release 1.0 still pass on the 1.0 RTL in both simulators, and neither their case files nor the
testbench changed.

Fix
---

The fix drops a word older than L as late on every recent lane, joined or not, and then leaves L, the watermark and the
joined flag alone. It touches only the lane ingress and stands as ``eco/lane_time.patch`` (commit c4cf896), which the
ECO of release 1.1 applies to a copy of the RTL. The runs above applied the same change to a copy before it was
committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 RTL
     - 1.1 RTL (1.0 with the lane ingress fix)
   * - ``old_word``, Verilator
     - FAIL, first mismatch at cycle 2826
     - pass, 9,496 cycles in 1.08 s
   * - ``old_word``, four-state simulator
     - FAIL, first mismatch at cycle 2826
     - pass
   * - LATE1 and LATE3 at the end
     - 0 and 0
     - 1 and 1, as the model gives
   * - PROMPT, SINGLES0 and SINGLES1 at the end
     - 122, 122 and 122
     - 120, 121 and 121
   * - the ten runs of release 1.0, Verilator
     - pass, 22.9 s together
     - pass, 22.2 s together (23.3 s with ``old_word``)
   * - the ten runs of release 1.0, four-state simulator
     - pass
     - pass

What was not checked
--------------------

Sign-off was not run on the fixed RTL, so its bench, coverage, mutant and equivalence checks are still to come with the
ECO. The Verilator times were taken one run after another on a shared machine, so they compare with each other
rather than with sign-off's figure of about 18 s for the ten runs.

The JOINED bits of lanes 1 and 3 are read only where no hit of theirs arrives near the read. The model takes a hit
that joins a stale lane and the lag check that removes it in one cycle. Reading the release unit shows that it marks
the lane stale a cycle after the lane has joined, so JOINED would read high for about two cycles on each such hit.
This was not observed in a waveform.
