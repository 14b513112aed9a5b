# Amid-RXFE

Amid-RXFE is the 256-channel time-interleaved receive front end of a 3-D
ultrasound probe ASIC, built on ASAP7 for 1.35 GHz. Four converters each
deliver eight 12-bit sub-converter words per `adc_clk` cycle. Four lane
partitions (`rxfe_lane`, placed as `u_lane0` to `u_lane3`) remove offset, gain
and sampling-skew mismatch with a delayed-LMS adaptive filter and tag every
sample with its element. The top (`rxfe_top`) corner-turns the samples,
buffers 64 samples of every channel in 16 frame banks and sends 8 corrected
16-bit samples per core cycle over a 128-bit valid/ready uplink.

The design is not signed off. See [Status](#status).

## Documents

| Document | Contents |
| --- | --- |
| `doc/spec.rst` | the specification: sample stream, arithmetic, lane pipeline, window, clocks |
| `doc/interface.rst` | ports, uplink format, register map, resets |
| `doc/design_review.rst` | review findings with their fixes and covering tests |

## Running

You need the kit (ASAP7 in `$PDK_ROOT` and `$FLOW_HOME/platforms/asap7`), the
tools listed in `tools/README.rst`, and the sign-off command `signoff`, which
judges every level.

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs |

## Status

The specification, interface and review table are written. RTL, testbenches,
model and flow are in progress.
