# Four-channel block

from .equalizer import CTRL_MASK, ChannelEqualizer, FB_LANES, FF_TAPS, LANE_TAPS

CHANNELS = 4
IDENTIFICATION = 0x4D444645
CTRL_BASE = 0x0010
FF_WINDOW = 0x1000
FF_STRIDE = 128
FB_WINDOW = 0x2000
FB_STRIDE = 512


class Block:
    """The per-channel streams of mammoth_dfe, with registers and resets."""

    def __init__(self, lanes=FB_LANES, flush_history="keep"):
        self.lanes = lanes
        self.channels = [ChannelEqualizer(lanes, flush_history)
                         for _ in range(CHANNELS)]
        self.outputs = [[] for _ in range(CHANNELS)]
        self.passes = [[] for _ in range(CHANNELS)]
        self.rejected = [False] * CHANNELS

    # resets

    def core_reset(self):
        for channel in self.channels:
            channel.core_reset()
        self.rejected = [False] * CHANNELS

    def fe_reset(self):
        for channel in self.channels:
            channel.flush()

    # register port

    def write(self, index, data):
        """Carry out a register write, and return False if it is a rejected coefficient write."""
        data &= 0xFFFFFFFF
        if CTRL_BASE <= index < CTRL_BASE + 4 * CHANNELS:
            channel = self.channels[(index - CTRL_BASE) >> 2]
            field = (index - CTRL_BASE) & 3
            if field == 0:
                channel.ctrl = data & CTRL_MASK
            elif field == 1:
                channel.step = data & 0xFFFF
            elif field == 2:
                channel.lock = data
            return True
        for base, stride, count, offset in (
                (FF_WINDOW, FF_STRIDE, FF_TAPS, 0),
                (FB_WINDOW, FB_STRIDE, LANE_TAPS * self.lanes, FF_TAPS)):
            if base <= index < base + CHANNELS * stride:
                number, tap = divmod(index - base, stride)
                if tap >= count:
                    return True
                if self.channels[number].write_coefficient(offset + tap, data):
                    return True
                self.rejected[number] = True
                return False
        return True

    def read(self, index, clear=True):
        """Carry out a register read. clear=False leaves STATUS bits 3 and 5 as they are."""
        if index == 0:
            return IDENTIFICATION
        if index == 1:
            return self.lanes
        if CTRL_BASE <= index < CTRL_BASE + 4 * CHANNELS:
            number = (index - CTRL_BASE) >> 2
            channel = self.channels[number]
            field = (index - CTRL_BASE) & 3
            if field == 3:
                status = channel.status() | (int(self.rejected[number]) << 3)
                if clear:
                    self.rejected[number] = False
                    channel.slip = False
                return status
            return (channel.ctrl, channel.step, channel.lock)[field]
        for base, stride, count, offset in (
                (FF_WINDOW, FF_STRIDE, FF_TAPS, 0),
                (FB_WINDOW, FB_STRIDE, LANE_TAPS * self.lanes, FF_TAPS)):
            if base <= index < base + CHANNELS * stride:
                number, tap = divmod(index - base, stride)
                if tap >= count:
                    return 0
                return self.channels[number].coefficients()[offset + tap] & 0xFFFFFFFF
        return 0

    # input bus

    def receive(self, chan, sample, seg_mark, field_mark):
        record = self.channels[chan].push(sample, seg_mark, field_mark)
        if record is not None:
            self.passes[chan].append(record)
            if record.output is not None:
                self.outputs[chan].append(record.output)
        return record

    def run(self, bus):
        """Feed (chan, field_mark, seg_mark, sample) words in bus order."""
        for chan, field_mark, seg_mark, sample in bus:
            self.receive(chan, sample, seg_mark, field_mark)
