# =============================================================================
# system.py : Whole-chip model from ADC stream to decision words
# =============================================================================

from dataclasses import dataclass, field

from . import channelizer, derotator, header, params, search

CARRIERS = 4

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

NUM_CODEWORDS = 0x010
DUMP_LOG2 = 0x011
BIN_SPACING = 0x012
HDR_THRESHOLD = 0x013
CARRIER_BASE = 0x020
CARRIER_STRIDE = 0x10
CTRL = 0x0
FTW = 0x1
AGC = 0x2
SOF_THRESHOLD = 0x3

DEFAULTS = {
    NUM_CODEWORDS: params.CODE_WORDS,
    DUMP_LOG2: params.DUMP_LOG2_DEFAULT,
    BIN_SPACING: params.BIN_SPACING_DEFAULT,
    HDR_THRESHOLD: params.HEADER_THRESHOLD_DEFAULT,
}
for _carrier in range(CARRIERS):
    _base = CARRIER_BASE + CARRIER_STRIDE * _carrier
    DEFAULTS[_base + CTRL] = 0
    DEFAULTS[_base + FTW] = 0
    DEFAULTS[_base + AGC] = (params.AGC_GAIN_DEFAULT << 16) | params.AGC_TARGET_DEFAULT
    DEFAULTS[_base + SOF_THRESHOLD] = params.SOF_THRESHOLD_DEFAULT


def clip(value, low, high):
    return max(low, min(high, value))


def apply_writes(writes):
    """Register file after the writes, with the write rules of the register map."""
    registers = dict(DEFAULTS)
    for address, value in writes:
        value &= 0xFFFFFFFF
        if address == NUM_CODEWORDS:
            value = clip(value & 0x3F, params.CODE_WORDS_MIN, params.CODE_WORDS_MAX)
        elif address == DUMP_LOG2:
            value = clip(value & 0xF, params.DUMP_LOG2_MIN, params.DUMP_LOG2_MAX)
        elif address == BIN_SPACING:
            value &= 0xFFFFFF
        elif address == HDR_THRESHOLD:
            value &= 0xFFFF
        elif CARRIER_BASE <= address < CARRIER_BASE + CARRIERS * CARRIER_STRIDE:
            offset = (address - CARRIER_BASE) % CARRIER_STRIDE
            if offset == CTRL:
                old = registers[address]
                rate = min(2, (value >> 1) & 3)
                if old & 1:
                    rate = (old >> 1) & 3
                value = (value & 1) | (rate << 1)
            elif offset == SOF_THRESHOLD:
                value &= 0xFFFF
            elif offset not in (FTW, AGC):
                continue
        else:
            continue
        registers[address] = value
    return registers


def carrier_config(registers, carrier):
    base = CARRIER_BASE + CARRIER_STRIDE * carrier
    ctrl = registers[base + CTRL]
    agc = registers[base + AGC]
    return channelizer.CarrierConfig(enable=ctrl & 1, rate=(ctrl >> 1) & 3, ftw=registers[base + FTW],
                                     agc_target=agc & 0xFFFF, agc_gain=agc >> 16,
                                     sof_threshold=registers[base + SOF_THRESHOLD])


def header_config(registers):
    return header.HeaderConfig(num_codewords=registers[NUM_CODEWORDS],
                               dump_log2=registers[DUMP_LOG2],
                               bin_spacing=registers[BIN_SPACING],
                               hdr_threshold=registers[HDR_THRESHOLD])


# -----------------------------------------------------------------------------
# Chip
# -----------------------------------------------------------------------------

@dataclass
class Decided:
    carrier: int
    event: object
    decision: object
    word: list = None


@dataclass
class CarrierResult:
    config: object
    stream: object = None
    search: object = None
    decided: list = field(default_factory=list)
    symbols: object = None              # derotator result

    @property
    def words(self):
        return [item.word for item in self.decided if item.word is not None]


def run(x_i, x_q, writes, epoch=0, symbols=False):
    """Per-carrier results; every register write is applied before ADC sample 0.

    Every window is taken as decided before its effect count, which the
    latency bound of the header test guarantees, so the carriers do not
    interact and each carrier's words come out in the order of tag_last.
    With symbols, each carrier's locks then drive its derotator.
    """
    registers = apply_writes(writes)
    test = header.HeaderTest(header_config(registers))
    results = []
    for carrier in range(CARRIERS):
        config = carrier_config(registers, carrier)
        result = CarrierResult(config=config)
        results.append(result)
        if not config.enable:
            continue
        result.stream = channelizer.channelize(x_i, x_q, config)

        def decide(event, carrier=carrier, result=result):
            decision, word = test.decide(carrier, event)
            result.decided.append(Decided(carrier=carrier, event=event, decision=decision, word=word))
            return decision.lock, decision.code

        result.search = search.CarrierSearch(result.stream, config.rate, config.sof_threshold,
                                             epoch=epoch, decide=decide)
        result.search.run()
    if symbols:
        symbol_path(results, epoch)
    return results


def symbol_path(results, epoch):
    """Derotator of every enabled carrier, after its decisions are known."""
    for carrier, result in enumerate(results):
        if result.stream is None:
            continue
        unit = derotator.Derotator(result.stream, result.config.rate, derotator.locks_of(result),
                                   carrier, epoch, agc_target=result.config.agc_target)
        result.symbols = unit.run()


def run_span(x_i, x_q, config, test, carrier, start, stop=None, epoch=0, symbols=False):
    """One carrier enabled at ADC count start and, with stop, disabled at count stop.

    The filters, AGC, search and symbol delay start at count start, and the
    NCO keeps the phase of the count. Channel samples tagged at or after stop
    are never handled, so windows still filling are dropped and pending
    predictions lost, while complete windows keep their decisions and words.
    With symbols, the packets are those completed before stop.
    """
    end = len(x_i) if stop is None else stop
    stream = channelizer.channelize(x_i[start:end], x_q[start:end], config, first_count=start)
    result = CarrierResult(config=config, stream=stream)

    def decide(event):
        decision, word = test.decide(carrier, event)
        result.decided.append(Decided(carrier=carrier, event=event, decision=decision, word=word))
        return decision.lock, decision.code

    result.search = search.CarrierSearch(stream, config.rate, config.sof_threshold, epoch=epoch,
                                         decide=decide)
    result.search.run()
    if symbols:
        unit = derotator.Derotator(stream, config.rate, derotator.locks_of(result), carrier, epoch,
                                   agc_target=config.agc_target)
        result.symbols = unit.run()
    return result


# -----------------------------------------------------------------------------
# Lane schedule estimate
# -----------------------------------------------------------------------------

PASS_COUNTS = 520                       # 1,040 clk_dp cycles at two cycles per ADC sample


def lane_schedule(results, num_codewords):
    """Estimated ADC count at which each window is decided.

    Passes run back to back while jobs are queued, each taking the next
    eight jobs in the order of tag_last. This is an estimate of the RTL's
    timing for latency checks, not part of the bit-exact behaviour.
    """
    jobs_per_window = params.BINS * -(-num_codewords // params.WORDS_PER_JOB)
    windows = sorted(((item.event.tag_last, carrier, id(item), item)
                      for carrier, result in enumerate(results) for item in result.decided),
                     key=lambda entry: entry[:2])
    queue = []
    done = {}
    time = 0
    index = 0
    while index < len(windows) or queue:
        if not queue:
            time = max(time, windows[index][0])
        while index < len(windows) and windows[index][0] <= time:
            entry = windows[index]
            queue.extend([entry] * jobs_per_window)
            index += 1
        taken = queue[:params.LANES]
        queue = queue[params.LANES:]
        time += PASS_COUNTS
        for entry in taken:
            if entry not in queue:
                done[entry[2]] = time
    return {key: value for key, value in done.items()}


# -----------------------------------------------------------------------------
# Clock fault
# -----------------------------------------------------------------------------

@dataclass
class FaultRun:
    before: list            # carrier results of the epoch that the fault ends
    after: list             # carrier results of the new epoch
    fault_count: int
    last_release: int       # sample periods from the fault to the last buffer freed
    start: int              # sample of the returned clock that is count 0 of the new epoch


def epoch_results(x_i, x_q, registers, test, epoch, fault_count=None):
    """Carrier results of one epoch, held at a clock fault if one is given."""
    results = []
    for carrier in range(CARRIERS):
        config = carrier_config(registers, carrier)
        result = CarrierResult(config=config)
        results.append(result)
        if not config.enable:
            continue
        result.stream = channelizer.channelize(x_i, x_q, config)

        def decide(event, carrier=carrier, result=result):
            decision, word = test.decide(carrier, event)
            result.decided.append(Decided(carrier=carrier, event=event, decision=decision, word=word))
            return decision.lock, decision.code

        result.search = search.CarrierSearch(result.stream, config.rate, config.sof_threshold,
                                             epoch=epoch, decide=decide)
        if fault_count is None:
            result.search.run()
        else:
            result.search.run_to_fault(fault_count, arrived=lambda window: False)
    return results


def run_fault(x_i, x_q, writes, fault_count, back_i, back_q, gap=0, epoch=0, symbols=False):
    """One epoch ended by a clock fault at fault_count, then the next epoch.

    x_i, x_q hold the samples of the first epoch from count 0, of which those
    below fault_count are read. back_i, back_q hold the returned clock's
    samples from the one that starts the validation window, gap sample periods
    after the fault. A held window's result arrives at the lane schedule's
    estimate, which is not bit-exact, so the release times are estimates too.
    """
    registers = apply_writes(writes)
    test = header.HeaderTest(header_config(registers))
    before = epoch_results(x_i[:fault_count], x_q[:fault_count], registers, test, epoch, fault_count)

    # Held windows are freed when their results arrive
    schedule = lane_schedule(before, registers[NUM_CODEWORDS])
    last_release = 0
    for result in before:
        if result.search is None:
            continue
        arrivals = {(item.event.buffer, item.event.position): schedule[id(item)] for item in result.decided}
        held = sorted(result.search.held, key=lambda w: arrivals[(w.buffer, w.position)])
        for window in held:
            delay = max(0, arrivals[(window.buffer, window.position)] - fault_count)
            result.search.result_after_fault(window, delay)
            last_release = max(last_release, delay)

    # The new epoch starts after validation and the last release
    start = max(params.VALIDATION_COUNTS, last_release - gap)
    after_epoch = (epoch + 1) & ((1 << params.EPOCH_BITS) - 1)
    after = epoch_results(back_i[start:], back_q[start:], registers, test, after_epoch)

    # Only samples written before the fault leave the delay
    if symbols:
        symbol_path(before, epoch)
        symbol_path(after, after_epoch)
    return FaultRun(before=before, after=after, fault_count=fault_count, last_release=last_release,
                    start=start)
