Plumbago-BSD protocol model
===========================

The dispatch, credit and in-order merge protocol is the one place where ordering
is a main job of the block, so we model-checked it in Murphi before settling the
dispatcher and merger. The model is ``model/murphi/dispatch.m`` and ``make model``
runs it (rumur, its C built with ``-O2 -mcx16``, two threads). The last run
explored 3,303,189 states in 95 seconds and found no error.


What the model holds
--------------------

A stream of five words holds blocks A, B and C, the end marker, and one chance
marker candidate. Positions are half words, so a block can end and the next start
inside one word. Two lanes have two input credits each. The start state chooses
the chance candidate's position (inside A, B or C, at either half of a word), where
a lane decoding it would find an end code (or that it fails), which real block
fails to decode (or none), and whether a core reset strikes.

Rules cover the dispatcher (assign, send, pop and the discard rule for a candidate
that finds no free lane), the link (words arrive, late words of an ended block are
dropped), the lanes (decode a word, end, fail), the resolver (dropped, after a
failure, chance, missing block, kept, failed block), the merger (grant, one output
word per credit, close) and the reset.


Properties
----------

================================================  ==========================================
Property                                          Kind
================================================  ==========================================
credits at the top, in flight and in the lane      invariant, each lane
add up to the credit count
blocks leave in stream order                      invariant
no chance candidate's block is sent               invariant
a clean stream sends A, B and C and an OK end     invariant
a failed stream still closes its packet           invariant
one lane sends at a time                          invariant
a granted lane sends the granted block            assertion
a lane never starts a block holding words of      assertion
another
every stream closes its packet                    liveness (from every state, a closed packet
                                                  can be reached), which also rules out
                                                  deadlock
================================================  ==========================================


What the model decided
----------------------

The first run failed the clean-stream invariant. The chance candidate lay inside A
in the same word as B's start. Lane 1 took B, lane 0 took A and then, once A was
kept, the chance candidate. Before the resolver had cancelled that candidate, the
discard rule saw lane 0 listening, starved and holding the oldest unresolved block,
and discarded C, which is a real block. The rule had assumed that the oldest
unresolved block is always a kept one. The discard rule now also needs the oldest
unresolved candidate to start where the resolver expects the next block, so it is
kept. The specification (section Dispatch rules) states this, and the chance marker
case of the bench holds the same layout.

Two more rules came out of writing the model:

* A lane that gets a new block in a word that it already took as a listener must
  get that word again, with its start mark, so the dispatcher clears that lane's
  bit in the word's sent mask when it assigns the block.
* Words still on the link when a lane's block ends or is cancelled must be
  dropped by the lane, and the top gives the lane no new block before those words
  can have arrived. The link keeps order, so the lane drops every word that
  arrives while it has no block.


What it leaves out
------------------

The model has one stream, so stream boundaries and the stream header check are
not in it. Word contents, CRCs and byte packing are abstract (a block is two output
words). Lane phases inside the lane are reduced to one rule: a lane decodes a new
block only while its back end holds nothing. Status and credit latencies across
the spine are not modelled beyond the link's own delay. More lanes, blocks or
credits make the state space too large for the five-minute bound.
