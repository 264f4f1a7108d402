# Control unit testbench, as the specification gave it at 4551104

The control part of the specification described the unit testbench, its checks and the results of its planted faults until the hand-off cut at 4551104, which left a short summary in the specification and moved the full text here unchanged. The results are those of the runs the text names (``make -C sim/control test`` at 47b8b7f, and the planted faults at 2dbe771 and 55867f5 as stated).

```rst
Verification
~~~~~~~~~~~~

The unit testbench (``make -C sim/control test``) runs every committed case in Verilator against a behavioral SDRAM side, four behavioral engines and a behavioral link side on its own 150 MHz clock. The SDRAM side places the codestreams in the ring (the first across the wrap), serves reader 24 with random gaps and stalls, and answers both abort handshakes. The engines end each segment after a random delay with the model's result and code and keep what the table port writes. The link side gives one beat for every segment end after up to 1,500 link cycles, in order. About every 3,000 link cycles it gives a stray beat. Every other stray beat carries the number of a listed image with a segment index that the image has not handed out, and the others a number that no listed image and none of the next four holds, eight away from a listed number where it can be. It doubles the last beat of the first passing image and of about half of the others, and it answers each rise of ``fence_request`` once, behind every beat queued when it sees the rise. At a link reset it drops every queued beat and cuts about half of the running segments, and the others give their beats when they end, possibly after their image has retired touched. The testbench checks:

- every bank that a segment is assigned to, against the ``tables`` dump of the model, entry by entry, with the link image number checked against the intake order of the images that pass every check, counted from time zero and, after an engine or memory reset, from the number of the first image of the new run, which must lie in the range that the kept counter allows;
- no table write to a bank while a slot of that engine holds a segment of it;
- segments of each image assigned in table order, with the fields and read request of the table, and the request moving in the same cycle as its assignment;
- no assignment of a newer image while an older image has one of its first 64 segments waiting in the same engine's other bank;
- opened before any assignment, exactly one done or aborted event per image with the model's mask, and a release only after every segment ended;
- no done event before control has taken a beat of the image for every segment, a done event never with bit 14, and never more than eight images between the opened event and the release;
- from a retire's decision to its event, no slot holding a segment of the image, no end of it waiting to be counted and, for an image that passed its checks, an end count equal to its segment count, and during an abort report no end of any image waiting to be counted;
- ``control_counters`` at the end of each run against the ends with result 1 or 2 that the engines gave since the last engine reset, and, in runs without a reset, against the model's count of such segments in the images without an image error;
- a codestream of under 32 bytes between two good images, whose ``TRUNCATED`` result is given in the cycle that takes its job and must reach its own image, not the one parsed before it;
- each reset in mid-traffic with busy slots (engine reset also during a table load): the abort request from reset until acknowledged, no request before the acknowledgement, aborted events and an acknowledge only with every slot idle for the memory abort, and correct decoding of the images sent afterward;
- the engine reset with stale beats: one beat for every segment handed out to a listed image and not yet queued is queued at the reset with a delay of up to 6,000 link cycles, and every later beat waits behind them, as the link sends them first;
- the memory reset while an image waits for acknowledgement, with the link held still for the whole abort, which must end without a beat;
- a link reset of 20 link cycles while an image waits for acknowledgement and another listed image has no segment handed out: every image with a segment handed out before the reset and retired more than 10 cycles after it must be reported with the aborted event, and no image whose first segment was handed out more than 8 cycles after the reset, or never, may be;
- the link held still for 150,000 cycles in mid-traffic, during which the list must fill to eight images, and every image done once it moves again;
- every load job against the testbench's own model of the bank release rule: the job writes every engine that lacks the image and has had a free bank for 16 cycles, while the image has segments to hand out, never into a bank in use, and each written engine exactly as many times as the model's dump has writes.

Each run prints the builder's cycles per job, the longest job and the most loads any one image needed. The run covers every image error code (1 to 7 and 15).

``make -C sim/control test`` runs 98 runs in all. All 98 pass in CI at 47b8b7f (``sim-control`` baseline of the planted-fault step).

``make -C sim/control faults`` plants each fault of the table in a copy of the scheduler or the unit and runs its listed cases, and a fault counts as caught when any of them fails. The results and their commits are in the control unit's out-of-context run record. It fails at present, because two of its faults are known misses:

- The intake in the retire lookup cycle acts in the event cycle, where the retire's done event overwrites the new image's opened event. The event checks (opened before any assignment, one done or aborted event per image) should catch it. They do not, because the intake's conditions (a codestream held, the parser idle, the next tag free, no event pending) must all hold in that one lookup cycle, and no listed run reaches that cycle at 2dbe771 or later. Seeds 1 to 40 of four cases met it once (``value_extremes`` seed 38, an image assigned before its opened event), which the unchanged RTL passes, so the mechanism is confirmed.
- The first load not held for an older ready image should give a younger image the lower link image number, which the number check against the intake order catches. The fault showed no effect on its listed runs, on 120 seeds of the 35-codestream run or on 15 seeds each of its engine reset, memory reset, link reset and link pause runs. The scan's rule that no younger image loads while the oldest image with a load to do waits may cover the number rule in those runs, but the fault has not been shown to be equivalent. The plant also drops the fence clause, which shares its line since 55867f5.

The beat matched on three bits of the number is caught on one link-reset seed only. Since 55867f5 a beat also needs a segment index below the image's handed-out count, and a stray beat of an unlisted number carries a random 16-bit index, so it is almost never counted.

================================================================ =====================================
Run                                                              Result
================================================================ =====================================
28 committed cases, two seeds each                               pass
35 codestreams in a row: no reset, engine reset, engine reset    pass
during a table load, memory reset, link reset, link held
still, three seeds each
20-byte codestream between two images, two seeds                 pass
65,535 segments; exactly 8 MiB, stored as length 0               pass
longest section (3 planes, LZ77, 36 explicit 64-symbol clusters) pass, job cycles in Table builder
six sparse 24-group images in a row (36 clusters, 536-byte       pass, one load an image, job cycles
section, segment delays about as long as their tokens take)      in Table builder
case basic with engine 3 left out of every load (planted in a    caught: load of image 0 leaves out
copy of the scheduler)                                           engine 3
case basic with engine 1's cluster settings writes dropped       caught: engine 1 written 2,735 times,
(planted in a copy of the builder)                               model has 2,771
24 free slots, no stalls                                         first 24 assignments in 161 cycles
                                                                 (23 intervals of 7)
one alias bit changed in the expected tables                     caught
result 1 left out of the segment error counter (planted in RTL)  caught (``end_state``)
retire without acknowledgements (planted in RTL)                 caught (``groups_24``)
touched image retired without bit 14 (planted in RTL)            caught (link reset)
beat matched on three bits of the number (planted in RTL)        caught (link reset, seed 9 only);
                                                                 missed on the 35-codestream run
beat counted without its segment check (copy of 55867f5)         caught in 38 of 98 runs: image done
                                                                 before all its segment beats
link image number cleared by the engine reset (planted in RTL)   caught (engine reset, number range)
drain waits for acknowledgements (planted in RTL)                caught (memory reset, time-out)
intake without a free tag (planted in RTL)                       caught (link held still)
image failing its header or table takes a number (planted)       caught (``bad_table``, ``bad_header``)
failed first load keeps its number (planted in RTL)              caught (``bad_section``)
first load not held for an older ready image (planted in RTL)    missed (35 codestreams, seeds 1
                                                                 and 97), known miss
touched image retired with the done event (planted in RTL)       caught (link reset)
every listed image touched (planted in RTL)                      caught (link reset)
count compared for equality (planted in RTL)                     caught (35 codestreams, time-out)
count without its hold at 65,535 (planted in RTL)                caught (65,535 segments, time-out)
intake in the retire lookup cycle (planted in RTL)               missed (``distributions`` seed 2,
                                                                 ``value_extremes`` seed 17), known
                                                                 miss
retire without the end count and bank clauses (planted in RTL)   caught (link reset, seed 2): end
                                                                 still to be counted at the lookup
================================================================ =====================================

The engines and the SDRAM side are behavioral models here, and the unit's line coverage has not been measured on its own. The ring flush is not modelled, so the timing of the link reset's mark against the flush is argued above but not simulated. No run of this testbench brings a link image number round to a fenced number while a late beat of it is still to come. The Murphi model ``link_images`` does, and its no-fence variant counts such a beat (Link tests). The 64-cycle hold is derived from the rings' pipeline and has not been measured.
```
