from .scan_converter import DEFAULT_SCALE, ScanConverter

HEADER = 1
SET_SCALE = 2
CORE_RESET = 4
END = 8
SET_THRESHOLD = 16


def spoke_items(azimuth, cells, beats=128):
    items = [(HEADER, azimuth)]
    for j in range(beats):
        items.append((0, int.from_bytes(bytes(cells[8 * j:8 * j + 8]), "little")))
    return items


def run_stream(items, scale=DEFAULT_SCALE, iterations=16, keep_trace=True, threshold=0):
    model = ScanConverter(iterations, keep_trace)
    if scale != DEFAULT_SCALE:
        model.set_scale(scale)
    if threshold:
        model.set_threshold(threshold)
    for flags, data in items:
        if flags & END:
            break
        if flags & CORE_RESET:
            model.core_reset()
        elif flags & SET_SCALE:
            model.set_scale(data & 1023)
        elif flags & SET_THRESHOLD:
            model.set_threshold(data & 255)
        else:
            model.beat(flags & HEADER, data)
    return model
