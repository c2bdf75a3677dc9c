..
   ===========================================================================
   engine-mut-p10.rst  Engine mutants with a longer patience
   ===========================================================================

==========================================================
Runs engine-mut-p10 and engine-mut-p50: mutants, patience
==========================================================

The engine's mutant check stood at 25 of 30 against a bar of 26
(engine-full-8), with five survivors read as equivalent and "0 others
proved equivalent" in the report. Sign-off replaces a mutant that its proof
shows changes no output, or that its set-aside analysis finds only in
unused reads or idle RAM pins; both stop after about a minute on a design
of this size, and the configuration key ``patience`` multiplies every
tool's time-out. These runs set ``patience = 10`` and then ``50`` in the
engine's configuration and ran the check alone (``signoff run
signoff/stripe_engine.toml --only mutants``), with the benches of that
time (the top's bench around the engine and the engine's intake bench).

Both runs ended with the same draw, the same verdicts and the same five
survivors as engine-full-8, in 266 s and 586 s::

   OPEN  mutants      1 of 2 items passed, 266 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 1 (all): rtl/line_buffer_l1.sv:49: ... in the logic of u_line_buffer_l1.read_column
           note: survivor 13 (all): rtl/sram_1p_512x64.sv:19: ... in the logic of u_line_buffer_l0.u_sram_odd.rdata
           note: survivor 25 (all): rtl/input_stage.sv:140: u_input_stage.skid_count is never reset

The proof of every mutant is started with the same CPU limit in both runs
and in engine-full-8, which had no ``patience`` (from the ``.cmd`` files
beside the proofs' logs)::

   prlimit --cpu=20 --core=0 yosys-abc -c '... dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

and the survivors' proof logs are empty, so the proofs were stopped by
that limit. ``patience`` does not reach the mutant proof, and no setting of
the project can give it longer. The survivors therefore stay in the draw,
and the engine's own bench (written after these runs) catches the other
25 and every control mutant, 20 of 20. The engine's mutant item is open on
a pending row whose reason starts with ``tool:``; the reading of each
survivor is in the Portolan-TMO verification plan, section 6.1. No own
equivalence proof stands in for sign-off's: the five readings rest on the
RTL alone.

=================== ============== ============== ==============
Figure              engine-full-8  engine-mut-p10 engine-mut-p50
=================== ============== ============== ==============
patience            none           10             50
proof CPU limit     20 s           20 s           20 s
caught, all         25 of 30       25 of 30       25 of 30
caught, control     19 of 20       19 of 20       19 of 20
proved equivalent   0              0              0
=================== ============== ============== ==============

Retry under sign-off 1.6d (run engine-mut-retry)
================================================

The machine's notes ask for every pending row whose reason starts with
``tool:`` to be tried again. Run engine-mut-retry repeated the mutant item
alone at commit ``24b6375`` with sign-off 1.6d and the committed
``patience`` of 10 (``signoff run signoff/stripe_engine.toml --only mutants
-j 4`` in a folder of its own) in 181 s. The draw, the five survivors and
the proof commands are unchanged::

   OPEN  mutants      1 of 2 items passed, 181 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

   prlimit --cpu=20 --core=0 yosys-abc -c '... dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

The pending row stands, now naming this run as well.
