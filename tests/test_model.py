"""Self-check of the kestrel_dbf reference model."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import kestrel_dbf as dbf

results = {"passed": 0, "failed": 0}


def check(name, got, expected):
    if got == expected:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print(f"FAIL {name}: got {got}, expected {expected}")


def sof(beam, group):
    return 0x80 | beam << 4 | group


def tuser(beam, group):
    return beam << 4 | group


def same_samples(i, q):
    return dbf.pack_lanes([(i, q)] * dbf.LANES)


def turn(i, q, a):
    s, c = dbf.sin_cos(a)
    return dbf.rotate(i, q, c, s)


def send_frame(model, tdata, first=(0, 0)):
    outputs = []
    order = [first] + [(b, g) for b in range(8) for g in range(16) if (b, g) != first]
    for index, (beam, group) in enumerate(order):
        user = sof(beam, group) if index == 0 else tuser(beam, group)
        outputs.append(model.beat(user, tdata))
    return outputs


# Sine and cosine
check("Q[0]", dbf.QUARTER[0], 0)
check("Q[256]", dbf.QUARTER[256], 2047)
check("a=0", dbf.sin_cos(0), (0, 2047))
# round(2047 x sin(pi/4)) = round(1447.45), so 1447
check("a=128", dbf.sin_cos(128), (1447, 1447))
check("a=256", dbf.sin_cos(256), (2047, 0))
check("a=512", dbf.sin_cos(512), (0, -2047))
check("a=768", dbf.sin_cos(768), (-2047, 0))

mirror = all(dbf.sine(a) == dbf.sine((512 - a) % 1024) for a in range(1024))
odd = all(dbf.sine(a) == -dbf.sine((a + 512) % 1024) for a in range(1024))
even = all(dbf.sin_cos(a)[1] == dbf.sin_cos((1024 - a) % 1024)[1] for a in range(1024))
check("sine mirror about a=256", mirror, True)
check("sine half-turn sign", odd, True)
check("cosine even", even, True)
check("table range", max(abs(dbf.sine(a)) for a in range(1024)), 2047)
check("table monotonic", all(dbf.QUARTER[i] <= dbf.QUARTER[i + 1] for i in range(256)), True)

# Table address rounding
check("address 511", dbf.table_address(511, 0, 0, 0), 0)
check("address 512", dbf.table_address(512, 0, 0, 0), 1)
check("address wrap", dbf.table_address((1 << 20) - 512, 0, 0, 0), 0)
check("address top", dbf.table_address((1 << 20) - 513, 0, 0, 0), 1023)
check("address slope", dbf.table_address(0, 0x400, 3, 0), 3)
check("address trim", dbf.table_address(0, 0, 0, 0x40), 1)
check("address negative slope", dbf.table_address(0, (1 << 20) - 0x400, 2, 0), 1022)

# Rotation
# rnd(2047000) = floor(2048024 / 2048) = 1000
check("rotate 1000 at a=0", dbf.rotate(1000, 0, 2047, 0), (1000, 0))
s, c = dbf.sin_cos(128)
check("rotate -2048 at a=128", dbf.rotate(-2048, -2048, c, s), (0, -2048))
check("rotate positive saturation", dbf.rotate(2047, 2047, c, s), (0, 2047))
check("rotate quarter turn", dbf.rotate(1000, 0, 0, 2047), (0, 1000))
check("rotate 1000 by 2046", dbf.rotate(1000, 0, 2046, 0), (999, 0))
check("round half up", dbf.rotate(1, 0, 1024, 0), (1, 0))
check("round half up negative", dbf.rotate(-1, 0, 1024, 0), (0, 0))
check("round below half", dbf.rotate(-1, 0, 1025, 0), (-1, 0))
check("zero sample", dbf.rotate(0, 0, c, s), (0, 0))


def commit_sequence():
    # Stream sync and first frame
    model = dbf.KestrelDbf()
    check("beat before sof ignored", model.beat(tuser(4, 3), same_samples(5, 5)), None)
    check("sync clear", model.apb_read(dbf.STATUS)[0] & 0x20, 0)
    first = send_frame(model, same_samples(1000, 0), first=(2, 9))
    check("disabled after reset", first[0], (sof(2, 9), 0))
    check("sync set", model.apb_read(dbf.STATUS)[0] & 0x20, 0x20)

    # Register map
    check("bad address", model.apb_write(0x00C, 1), 1)
    check("bad read", model.apb_read(0x180), (0, 1))
    check("status write ignored", model.apb_write(dbf.STATUS, 0xFFFF), 0)
    check("slope mask", (model.apb_write(0x100, 0xFFFFFFFF), model.apb_read(0x100)), (0, (0xFFFFF, 0)))
    check("delay mask", (model.apb_write(0x17C, 7), model.apb_read(0x17E)), (0, (3, 0)))

    # Commit by ARM with a trim load
    model.apb_write(0x100, 0x400)
    model.apb_write(0x104, 0x08000)
    model.apb_write(0x108, 0x00800)
    model.apb_write(0x110, 0x400)
    model.apb_write(0x114, 0x10000)
    model.apb_write(0x118, 0x00800)
    model.apb_write(0x11C, 1)
    model.apb_write(dbf.BEAM_ENABLE, 0x03)
    for lane in range(4):
        for entry in range(128):
            model.apb_write(dbf.TRIM_BASE + 4 * (128 * lane + entry), 0x40 * lane)
    check("trim written", model.apb_read(dbf.STATUS)[0] & 0xF, 0x2)
    model.apb_write(dbf.CTRL, 1)
    check("arm pending", model.apb_read(dbf.CTRL), (1, 0))

    frame = send_frame(model, same_samples(1000, 0))
    check("commit taken", model.apb_read(dbf.STATUS)[0] & 0xF, 0xC)
    check("offset loaded", model.acc[:2], [0x08000, 0x10000])
    # Lane l of beam 0 group 0 sits at 32 + l (slope) + l (trim)
    expected = [turn(1000, 0, 32 + 2 * lane) for lane in range(4)]
    check("beam 0 group 0", dbf.unpack_lanes(frame[0][1]), expected)
    check("beam 0 lane 1", dbf.unpack_lanes(frame[0][1])[1], turn(1000, 0, 34))
    address = dbf.table_address(0x10000, 0x400, 0, 0)
    check("beam 1 reads first frame", dbf.unpack_lanes(frame[16][1])[0], turn(1000, 0, address))
    check("beam 2 disabled", frame[32][1], 0)
    check("slot 1 valid", model.apb_read(dbf.STATUS)[0] >> 8, 0x2)

    # Beam-only commit keeps the trim half
    model.apb_write(0x100, 0x800)
    model.apb_write(dbf.CTRL, 1)
    frame = send_frame(model, same_samples(0, 1000))
    check("no flip", model.apb_read(dbf.STATUS)[0] & 0xF, 0xC)
    check("drift step", model.acc[:2], [0x08800, 0x10800])
    check("slot 2 valid", model.apb_read(dbf.STATUS)[0] >> 8, 0x6)
    address = dbf.table_address(0x10800, 0x400, 0, 0)
    check("beam 1 delayed", dbf.unpack_lanes(frame[16][1])[0], turn(1000, 0, address))

    # frame_sync gating and merge
    model.apb_write(0x108, 0x01000)
    model.frame_sync()
    check("frame_sync ignored", model.apb_read(dbf.CTRL), (0, 0))
    model.apb_write(dbf.CTRL, 2)
    model.frame_sync()
    model.apb_write(dbf.CTRL, 3)
    send_frame(model, same_samples(0, 0))
    check("merged commit", (model.apb_read(dbf.CTRL), model.acc[0]), ((0, 0), 0x09800))

    # Missing beat blanks the slot
    model.beat(sof(0, 0), same_samples(100, 0))
    for entry in range(1, 127):
        model.beat(tuser(entry >> 4, entry & 15), same_samples(100, 0))
    frame = send_frame(model, same_samples(100, 0))
    check("missing beat blanks slot", frame[16][1], 0)
    check("slot mask", model.apb_read(dbf.STATUS)[0] >> 8, 0x9)

    # Trim access during BIST and state after BIST
    model.bist_start()
    check("trim write in BIST", model.apb_write(dbf.TRIM_BASE, 1), 1)
    check("beat in BIST", model.beat(sof(0, 0), 0), None)
    model.bist_done()
    check("after BIST", model.apb_read(dbf.STATUS)[0] & 0x3F, 0x4)
    check("slots after BIST", model.apb_read(dbf.STATUS)[0] >> 8, 0x0)


try:
    commit_sequence()
except dbf.UnknownValue as error:
    results["failed"] += 1
    print(f"FAIL commit sequence: {error}")

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
