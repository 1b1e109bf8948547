# Result link records

FLAG_CLOSED_EARLY = 1
FLAG_CLIPPED = 2
FLAG_NOT_FITTED = 4
FLAG_TABLE_REFUSED = 8
FLAG_BAD_OPCODE = 16


def waveform_record(period, echoes, prf_count, flags, emax, tag, words):
    record = bytearray([0xA5, 0x57])
    record += (period & 0xFFFF).to_bytes(2, "big")
    record += bytes([echoes & 0xFF, min(prf_count, 255), flags & 0x1F, emax & 0x3F, tag & 0x3, 0])
    for word in words:
        record += word.to_bytes(4, "big")
    return bytes(record)


def fit_record(period, fit, emax, delay, gain, fails):
    record = bytearray([0xA5, 0x46])
    record += (period & 0xFFFF).to_bytes(2, "big")
    record.append(((fit.steps & 0xF) << 4) | (fit.status & 0x3))
    record += (fit.tau & 0xFFFF).to_bytes(2, "big")
    record += (fit.sigma & 0xFFFF).to_bytes(2, "big")
    record += (fit.amp & 0xFFFF).to_bytes(2, "big")
    record.append(emax & 0x3F)
    record += (fit.noise & 0xFFFF).to_bytes(2, "big")
    record += (delay & 0xFFFFFF).to_bytes(3, "big")
    record += bytes([gain & 0x3F, fails & 0xFF, 0])
    return bytes(record)
