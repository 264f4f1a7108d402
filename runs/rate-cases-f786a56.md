# Link load of the rate cases added after the RTL

The figures are derived from the generated cases, not from a simulation. They were moved here from the verification notes, which keep the columns under the current frame rule.

```
python3 -m model case-load build/cases rate_sparse rate_mixed rate_small
```

Commit f786a56, on the cases that `make cases` wrote there. Link words count every frame of every segment under the frame rule of the link section, and the link limit is 150 MHz times the tokens a word. The last two columns give the same with every frame sent as 32 words, as before the frame rule.

| Case | Images | Tokens | Tokens an image | Bits a token | Link words | Tokens a word | Link limit (M/s) | Tokens a word, 32 | Limit, 32 (M/s) |
|---|---|---|---|---|---|---|---|---|---|
| rate_sparse | 20 | 1,164,960 | 51,480 or 65,016 | 0.572 | 454,230 | 2.565 | 384.7 | 2.029 | 304.4 |
| rate_mixed | 5 | 1,663,438 | 280,318 to 367,619 | 1.903 | 636,992 | 2.611 | 391.7 | 2.478 | 371.7 |
| rate_small | 64 | 1,268,843 | 19,509 to 20,172 | 0.942 | 492,156 | 2.578 | 386.7 | 2.150 | 322.6 |

A 256-token plane is three data frames and a last frame of 4 tokens, 3 x 32 + 4 = 100 words (2.56 tokens a word), against 128 words before the frame rule. A 168-token plane is 2 x 32 + 2 = 66 words (2.55 tokens a word), against 96. The 340 million tokens a second need 2.27 tokens a word. The words leave out the framer's own time, which is one select, one read an entry, two cycles for the end entry and one publish a frame, so a 256-token plane takes the framer roughly 104 cycles for its 100 words.

## Not run

None of the three cases has been run at full length at the top level.

## Generating the cases

`make cases` at f786a56 took 10 min 36 s with `MODEL_WORKERS=3` on a machine at a load of about 18, and its check passed on 562 files. Without the three later cases the set wrote 383 MB, most of it expected-token files, with a peak of 1.9 GB in one process. These figures stood in the model section of the verification notes.
