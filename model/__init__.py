"""Reference model of Sulawesi-CTR.

The transmit chain (transmit), the constellation, subset labelling and
trellis (constellation, trellis) and the channel (channel) follow the block
specification exactly, so the symbols and the bytes they carry are what the
block must deliver. The ADC samples are one realization of the stated pulse,
offsets and noise, fixed by the seeds in generate.

The decoder back end (backend) is bit-exact from the survivor decisions, best
states and derotated symbols of each step to the delivered bytes, at step
level and without cycle timing.

The loop datapath (datapath) uses the integer arithmetic of the datapath
specification for the interpolator, derotator, slicer, add-compare-select,
both loops, the NCO and the LMS error. It runs symbol by symbol, with the loop
latencies as fixed cycle offsets of a regular symbol stream, so its values
match the block's only while symbols arrive without gaps and as long as those
offsets hold. It does not
model slips, resets in traffic or port timing, and it models a resync only at
step level.

The reference receiver (receive) decides with exact distances, ties to the
smaller decision and state, and a traceback over the whole stream. It proves
the code round trip and is not bit-exact with the block.

    python3 -m model.generate   writes the test cases in tests/cases
    python3 -m model.check      round trips at every size and rotation, and the cases
"""
