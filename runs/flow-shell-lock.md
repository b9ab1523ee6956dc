# Shell placement lock, first attempts

We tried to hold the shell on the BELs of a reference run before placing a second image. Both
images were the golden image at full shell size, one of them with a one-line change in its
core, so that the shell netlists were identical and the cores differed. The lock is applied and
recorded by `flow/shell_lock.py` inside nextpnr, and `tools/check_shell_placement.py` compares
the records.

Every shell cell could be named in both images. Cells that the packer creates get counter names,
so they are known by the named nets on their ports, and the second half of a carry cell by its
first half. A record taken after routing did not match, because the router permutes LUT inputs,
so the record is now taken before routing.

| Placer | Cells bound before placement | Result |
|---|---|---|
| static | 13,537 (bindBel, LOCKED) | abort in the SA refinement |
| static | 13,537 (BEL attribute) | abort in the SA refinement |
| static | 13,155 named cells only | abort in the SA refinement |
| heap | 13,537 (bindBel, LOCKED) | routed, 963 of 13,728 shell cells moved |
| heap | 13,721 (BEL attribute) | routed, 993 of 13,728 shell cells moved |

The static placer stops with

```
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: index < length (/.in/nextpnr/common/kernel/relptr.h:56)
```

as soon as any cell is bound before it runs. The heap placer keeps bound cells in place except
carry chains, which it unbinds and places again. We watched two chain cells of the buffer's free
counter: bound LOCKED on X78/Y29 and X79/Y30 before placement, they came back swapped with
strength WEAK.

So no lock file is committed yet, builds place the shell freely, and `make placement-check` fails
on variant B and the golden image. The next attempts are to lock each carry chain through its
first cell only, or to hold chain cells in one-tile regions.
