# Documents cut for the hand-off (5c7a03a and after)

The documents under `doc/` took 431,990 bytes at f8bfd4b, with attempt histories, run narratives, testbench descriptions and the release 2.0 ring design beside the specification. We cut them to the specification, the interface specification, the unit interfaces, the format note, the design review table and short verification notes. The text that left went to run records: `runs/output-rings-superseded-4551104.md` (the release 2.0 rings' link side, ring interface, stale-status rules and framer context), `runs/control-testbench-4551104.md`, `runs/interface-checks-1c48985.md`, `runs/design-review-detail-4551104.md` (the full review table with its figures), `runs/testbench-notes-4551104.md`, `runs/readme-status-4551104.md` (the README's status tables and known issues) and a region-fill figure appended to `runs/pnr-96b6b5d.md`. A script listed every number of the old documents that neither the new documents nor any record held, and each such figure that a run had made was moved into its record.

`flow/check_docs.py` checks the result: every `.. include::` resolves, every part is included exactly once, docutils 0.19 (the Debian package) reports nothing at warning level or above for each top-level document, and the size of `doc/*.rst` and `doc/parts/*.rst` is printed and, with `--max-bytes`, held to a limit.

## Sizes

| Commit | Bytes | Step |
|---|---|---|
| f8bfd4b | 431,990 | before the cut, with the output path section |
| 7bf4f80 | 264,229 | narratives and testbench detail to their records, ring link side superseded |
| 5c7a03a | 197,896 | tables narrowed, sections tightened, check added |
| cf63dce | 199,880 | the other work's specification text and notes integrated |
| 969da0f | 199,802 | after the review of the release 2.1 interfaces |

```
$ python3 flow/check_docs.py --max-bytes 200000      # at cf63dce
check_docs: 6 documents and 18 parts, 199880 bytes
```

## The check seen to fail

A copy of `doc/` with three faults (an include of `parts/flows.rst` in place of `parts/flow.rst`, one column boundary moved in the border of the bank plan table, and a limit below the size) fails on each:

```
$ python3 flow/check_docs.py --doc /tmp/bad --max-bytes 150000
check_docs: 6 documents and 18 parts, 199881 bytes
check_docs: FAIL /tmp/bad/verification.rst:16: include /tmp/bad/parts/flows.rst does not exist
check_docs: FAIL /tmp/bad/parts/flow.rst: included 0 times, not once
check_docs: FAIL /tmp/bad/parts/pins.rst:13: (ERROR/3) Malformed table.
check_docs: FAIL /tmp/bad/verification.rst:16: (SEVERE/4) Problems with "include" directive path:
check_docs: FAIL documents take 199881 bytes, more than 150000
```

`flow/check_flash.py` and `flow/pack_flash.py` read the flash window table of the host port, which the cut left as it was. At 969da0f `python3 -m pytest -q model/tests tests` (what `make test` runs) gives 432 passed in 93 s, `tests/flow/test_check_flash.py` among them. An earlier run of that file failed six of seven tests while the machine's disk was full, and passed once it had space again.

## Not checked

The check is not in `make ci`, because `.ci/run` does not install docutils. It parses the reST but does not check that a section named in the text (for example "Output path, Resets") exists, and cross-references were checked by hand against the list of section titles. The figures that the documents kept were compared with their records by hand.
