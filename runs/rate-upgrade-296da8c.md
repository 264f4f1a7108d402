# Upgrade build full-length rate runs (296da8c)

The upgrade build was simulated at full length for the first time. The top-level testbench is built with `-GUPGRADE_SLOT=1` and runs the eight profile-0 rate cases and their six profile-1 counterparts from `upgrade.list`. The tree is 296da8c, whose RTL, testbench and case generator equal 7b49cdf. For the small-image comparison the shipping build's `rate_small` was run again in the same tree.

```
make cases                      # 814 files checked against the manifest, 0 failures
SIM_JOBS=3 make sim-full-upgrade
make -C sim sim-full FULL_TESTS=rate:+select=rate_small:+cases=build/cases:+min_tokens=340
```

Verilator 5.046, seed 7, three runs at a time. `sim-full-upgrade` took 66 min 12 s and reported `top: 14 passed, 0 failed`. The output rate is the receiver's tokens over the time from the first to the last token. The input rate is taken for every codestream after the first, and the slowest is given.

## Results

Every run passed, and in every run the testbench matched all of the case's tokens (three times the case for the dense runs) against the model. No run came near the 10 ms watchdog (longest wait 0.558 ms, on `profile1_rate_dense`).

| Case | Bits a token | Output, M tokens/s | Target | Slowest codestream in, MB/s | Tokens matched | Wall time |
|---|---|---|---|---|---|---|
| rate_even | 1.96 | 355.3 | 340 | - | 7,580,041 | 498 s |
| rate_skewed | 1.75 | 353.2 | 340 | 231.3 | 1,741,308 | 91 s |
| rate_lz77 | 1.87 | 352.8 | 340 | - | 4,087,756 | 259 s |
| rate_sparse | 0.57 | 345.3 | 340 | 164.1 | 1,164,960 | 57 s |
| rate_mixed | 1.90 | 352.2 | 340 | 225.0 | 1,663,438 | 94 s |
| rate_small | 0.94 | 344.3 | 340 | 38.2 | 1,268,843 | 73 s |
| rate_dense (three copies) | 4.42 | 316.5 | 90 MB/s in | 165.4 | 36,982,332 | 2,477 s |
| rate_alternating | 4.43 | 324.8 | 90 MB/s in | 134.8 | 33,180,573 | 2,264 s |
| profile1_rate_even | 1.96 | 355.2 | 340 | - | 7,582,148 | 459 s |
| profile1_rate_skewed | 1.75 | 353.1 | 340 | 231.2 | 1,740,412 | 91 s |
| profile1_rate_lz77 | 1.88 | 352.8 | 340 | - | 4,087,832 | 251 s |
| profile1_rate_sparse | 0.58 | 345.2 | 340 | 158.9 | 1,164,960 | 56 s |
| profile1_rate_small | 0.96 | 344.6 | 340 | 38.8 | 1,267,453 | 61 s |
| profile1_rate_dense (three copies) | 4.42 | 316.5 | 90 MB/s in | 165.4 | 36,983,469 | 2,331 s |

Bits a token are the codestream bytes times 8 over the tokens. The even and LZ77 cases are one codestream each, so they have no input figure. From codestream 28 on, the input of both small-image cases follows the decoding (about 2,400 bytes every 57 us), so their input figure is no measure of the host port and carries no target.

The profile-0 cases give the upgrade build the same rates as the shipping build of release 1.0 to the first decimal (`runs/release-a42a727.md`). Every profile-1 case is within 0.3 M tokens/s of its profile-0 counterpart, and its slowest codestream within 5.2 MB/s. The largest input gap is in `profile1_rate_sparse`, whose slowest codestream (number 9) came in at 158.9 MB/s against 164.1 MB/s for `rate_sparse`.

## Small images and the longer profile-1 job

| Run | Build | Images | Tokens an image | Clusters | Contexts | Output, M tokens/s |
|---|---|---|---|---|---|---|
| rate_small | shipping | 64 | 19,826 | 25 to 36 | 430 | 344.3 |
| rate_small | upgrade | 64 | 19,826 | 25 to 36 | 430 | 344.3 |
| profile1_rate_small | upgrade | 64 | 19,804 | 23 to 40 (40 in 7 images) | 473 | 344.6 |

The shipping run passed in 62 s (`pass rate (62 s)`) with the same figures as the upgrade build's profile-0 run, 4,608 segments and 1,268,843 tokens matched.

By the control part of the specification (Shipping and upgrade builds), a profile-1 job takes about 3,320 cycles on a sparse 24-group section against 3,000 for profile 0, so a sparse image needs about 18,400 tokens with 256-token segments to keep the engines at 340 M tokens/s, against 17,200. Both small-image cases average about 19,800 tokens an image, above both bounds, so the longer job is hidden behind the decoding of the image before it. The run agrees: the profile-1 images are not slower (344.6 against 344.3 M tokens/s, a difference within what the different images give). It does not show the bound itself. Images between 17,200 and 18,400 tokens, where the derivation puts profile 1 below 340 M tokens/s and profile 0 above it, are not among the cases, and neither build's job time was measured here.

## Not run

- The whole design of the upgrade build was not placed and routed, so these rates assume its clocks close at 90, 100 and 150 MHz.
- A first start of the shipping `rate_small` run was stopped after about 25 s, to keep three heavy jobs once `sim-full-upgrade` started. The run above is the second start.
