"""Square-root raised-cosine polyphase coefficients for the interpolator."""

import math

import numpy

PHASES = 4
COEFFICIENT_MIN = -2048
COEFFICIENT_MAX = 2047
KAISER_BETA = 1.0
ROLLOFF_64QAM = 0.18
ROLLOFF_256QAM = 0.12
PEAK_64QAM = 2047
PEAK_256QAM = round(2047 * 7 / 15)
SUPPORTED_TAPS = range(10, 15)


def srrc_impulse(time, rolloff):
    """SRRC impulse response at time in symbol periods, 1 - r + 4r/pi at zero."""
    if abs(time) < 1e-12:
        return 1.0 - rolloff + 4.0 * rolloff / math.pi
    if abs(abs(time) - 1.0 / (4.0 * rolloff)) < 1e-12:
        angle = math.pi / (4.0 * rolloff)
        return rolloff / math.sqrt(2.0) * ((1.0 + 2.0 / math.pi) * math.sin(angle) + (1.0 - 2.0 / math.pi) * math.cos(angle))
    numerator = math.sin(math.pi * time * (1.0 - rolloff)) + 4.0 * rolloff * time * math.cos(math.pi * time * (1.0 + rolloff))
    denominator = math.pi * time * (1.0 - (4.0 * rolloff * time) ** 2)
    return numerator / denominator


def prototype(taps, rolloff):
    length = PHASES * taps
    centre = (length - 1) / 2.0
    window = numpy.kaiser(length, KAISER_BETA)
    return numpy.array([srrc_impulse((index - centre) / PHASES, rolloff) * window[index] for index in range(length)])


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def srrc_coefficients(taps, rolloff_012):
    """coefficients[phase][k], k = 0 multiplies the newest symbol."""
    if taps not in SUPPORTED_TAPS:
        raise ValueError("TAPS must be 10 to 14")
    rolloff = ROLLOFF_256QAM if rolloff_012 else ROLLOFF_64QAM
    peak = PEAK_256QAM if rolloff_012 else PEAK_64QAM
    response = prototype(taps, rolloff)
    scale = peak / numpy.max(numpy.abs(response))
    table = []
    for phase in range(PHASES):
        row = [round_half_away(scale * response[PHASES * k + phase]) for k in range(taps)]
        if min(row) < COEFFICIENT_MIN or max(row) > COEFFICIENT_MAX:
            raise ValueError("coefficient outside 12 bits")
        table.append(row)
    return table


def interleaved_response(table):
    """The 4 x TAPS table put back in time order as one response."""
    taps = len(table[0])
    response = numpy.zeros(PHASES * taps)
    for phase in range(PHASES):
        for k in range(taps):
            response[PHASES * k + phase] = table[phase][k]
    return response


def filter_quality(taps, rolloff_012):
    """Figures of the quantized filter, frequencies in units of the symbol rate.

    The MER is that of the symbol samples after an ideal, unwindowed SRRC
    receive filter of 80 symbols, so it counts the transmit filter's own
    intersymbol interference and nothing else.
    """
    rolloff = ROLLOFF_256QAM if rolloff_012 else ROLLOFF_64QAM
    response = interleaved_response(srrc_coefficients(taps, rolloff_012))

    points = 8192
    spectrum = numpy.abs(numpy.fft.rfft(response, points))
    spectrum /= spectrum[0]
    frequencies = numpy.arange(len(spectrum)) * PHASES / points
    decibels = 20 * numpy.log10(numpy.maximum(spectrum, 1e-12))
    passband = decibels[frequencies <= (1 - rolloff) / 2]
    edge = (1 + rolloff) / 2

    length = PHASES * 80
    receive = numpy.array([srrc_impulse((n - (length - 1) / 2) / PHASES, rolloff) for n in range(length)])
    cascade = numpy.convolve(response, receive)
    peak = int(numpy.argmax(numpy.abs(cascade)))
    symbols = cascade[peak % PHASES::PHASES]
    interference = numpy.sum(symbols ** 2) - cascade[peak] ** 2

    return {
        "rolloff": rolloff,
        "taps": taps,
        "mer_db": 10 * math.log10(cascade[peak] ** 2 / interference),
        "passband_ripple_db": float(numpy.max(passband) - numpy.min(passband)),
        "stopband_db_from_edge": float(-numpy.max(decibels[frequencies >= edge])),
        "stopband_db_from_edge_plus_0p1": float(-numpy.max(decibels[frequencies >= edge + 0.1])),
    }
