# Approximate pass order and throughput

FE_PERIOD_PS = 5807
CORE_PERIOD_PS = 888.8
PASS_CYCLES = 24
CHANNEL_GAP_CYCLES = 34
FIFO_ENTRIES = 16
SYNC_CYCLES = 3


def pass_order(bus, channels=4):
    """Order of passes and the core cycles they take for a saturated bus.

    Samples are offered back to back, rx_ready needs two free entries in every
    FIFO, and passes start round-robin every 24 cycles at most, each channel at
    most every 34. Crossing latencies are a fixed few cycles, so the order is
    approximate: the bench does not check it.
    """
    arrivals = [[] for _ in range(channels)]
    fill = [0] * channels
    pops = []
    order = []
    last_start = [-CHANNEL_GAP_CYCLES] * channels
    next_channel = 0
    array_free = 0
    word = 0
    cycle = 0
    next_fe_edge = 0.0
    while word < len(bus) or any(len(a) >= 2 for a in arrivals):
        time = cycle * CORE_PERIOD_PS
        while pops and pops[0][0] <= cycle:
            _, chan = pops.pop(0)
            fill[chan] -= 2
        if time >= next_fe_edge:
            next_fe_edge += FE_PERIOD_PS
            if word < len(bus) and all(FIFO_ENTRIES - f >= 2 for f in fill):
                chan = bus[word][0]
                fill[chan] += 1
                arrivals[chan].append(cycle + SYNC_CYCLES)
                word += 1
        if cycle >= array_free:
            for offset in range(channels):
                chan = (next_channel + offset) % channels
                ready = len(arrivals[chan]) >= 2 and arrivals[chan][1] <= cycle
                if ready and cycle - last_start[chan] >= CHANNEL_GAP_CYCLES:
                    del arrivals[chan][:2]
                    pops.append((cycle + SYNC_CYCLES, chan))
                    order.append((cycle, chan))
                    last_start[chan] = cycle
                    array_free = cycle + PASS_CYCLES
                    next_channel = (chan + 1) % channels
                    break
        cycle += 1
    return order


def symbol_rate_msps(order):
    """Channel-symbols per microsecond over the span of the passes."""
    if len(order) < 2:
        return 0.0
    span = (order[-1][0] - order[0][0] + PASS_CYCLES) * CORE_PERIOD_PS * 1e-6
    return len(order) / span
