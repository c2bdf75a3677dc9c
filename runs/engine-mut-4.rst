..
   ===========================================================================
   engine-mut-4.rst  Engine mutant check run again
   ===========================================================================

==========================================
Run engine-mut-4: engine mutants again
==========================================

The engine's mutant item stood open in a pending row whose reason started
with ``tool:``: every survivor's proof had stopped at sign-off's fixed
20 s of CPU, so the five survivors read as equivalent were never replaced
(runs engine-mut-p10, engine-mut-p50 and engine-mut-retry). The check was
run again alone on commit ``ac78b26`` with sign-off 1.6d (``make
mutants-engine SIGNOFF_OUT=...``, a folder of its own), with the same RTL,
draw and engine bench::

   PASS  mutants      2 of 2 items passed, 74 s
     all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
     control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
     note: nothing fails under the pending row stripe_engine:mutants:all in signoff 1.6d: remove the row if its fault is mended

The proof logs show another sequence than before: each survivor is tried
on its output cones by SAT (``dsat``), and the deeper ones by bounded
proof to eight frames. Survivor 25 (the skid count, which every frame
start clears) was proved equivalent and replaced. Survivors 1, 7, 13 and
16 remain; the proofs of 1 and 16 end undecided at eight frames. A second
run alone gave the same counts and survivors.

A full sign-off run of the engine, started beside a CI rehearsal and two
layout builds (load about 11), proved every survivor by the bounded proof
of the earlier runs (``dprove`` under ``prlimit --cpu=20``), left survivor
25 undecided and read 25 of 30 with none proved equivalent::

   OPEN  mutants      1 of 2 items passed, 129 s
     fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The full run of engine-crc-2, on a machine with two layout sessions
beside it, passed instead::

   PASS  mutants      2 of 2 items passed, 147 s
     note: all: set aside by rule, without proof, and redrawn: 25. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

Each survivor was read against the RTL and exercised with 30 more bench runs (seeds 11 to 40 over the reset,
size, high-dynamic-range and configuration cases, stall, gap and grid mixes
up to 89%, 79% and 97%), which caught none of them while control mutants on
the same build were caught; the reasons are in the Portolan-TMO
verification plan, section 6.1. The verdict thus depends on the
machine's load, so the pending row stays, restated with these results.
