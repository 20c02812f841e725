# Spy window answer and read-back times

`tools/readback_time.py` (`make readback-time`) runs one top-level case through `tb/top/run.sh`: single reads and
writes of `SPY_CONTROL` and of both spy windows, then a block read of 1,024 input window words, with a bridge that
never stalls and a `usb_clk` of 60 MHz without drift. It times each answer from the packet's last request byte to
the first answer byte, and the block read to its last answer byte. The input window word is word 3 of a module,
which spans two 36-bit bank words, so it is the slowest case.

| measurement | 3ac9fab | 9bc3197 |
| --- | --- | --- |
| `SPY_CONTROL` read, first answer byte | 10 cycles | 10 cycles |
| input window read, more than `SPY_CONTROL` | 13 cycles | 17 cycles |
| input window write, more than `SPY_CONTROL` | 15 cycles | 19 cycles |
| output window read, more than `SPY_CONTROL` | 2 cycles | 2 cycles |
| block read of 1,024 input window words | 248.8 us | 291.4 us |
| per answer byte | 3.64 cycles | 4.26 cycles |
| input spy, 16,384 words at that rate | 3.98 ms | 4.66 ms |

The difference comes from ad7ff50, which registers every input of the input spy's bank ports and gathers each
end's words into a register before the window word is assembled. That adds two host clocks to each of the two
bank words a window word spans. The 3ac9fab column was run with the same script copied into a checkout of that
commit.

```
input read       17.0 cycles more than the control read
input write      19.0 cycles more than the control write
output read       2.0 cycles more than the control read
block read of 1024 input window words: 291.4 us from the last request byte to the last answer byte, 4.26 usb_clk cycles a byte
the input spy's 128 crossings (16,384 words) at that rate: 4.66 ms
```

The script checks only the answers' status and their byte counts, not the words read.
