# BUSY_CYCLES of a lone pass: the spoke completes while the core is idle, walks
# no wedge, and pix_ready stays high

LATENCY_BASE = 36


def pass_latency(iterations):
    return iterations + LATENCY_BASE


def lone_pass_cycles(records, iterations):
    latency = pass_latency(iterations)
    count = len(records)
    made = [n for n, record in enumerate(records) if record]
    if not made:
        return count + latency
    last = made[-1]
    if len(made) % 2 == 0:
        return max(count + latency, last + latency + 3)
    return max(count + latency + 2, last + latency + 4)


# one entry for each completed spoke of a stream without core resets, None
# where the spoke walks a wedge
def spoke_cycles(trace, spokes, iterations):
    issues = [[] for k in range(spokes)]
    for issue in trace:
        issues[issue.spoke].append(issue)
    cycles = []
    for spoke in issues:
        if any(not issue.is_pass for issue in spoke):
            cycles.append(None)
        else:
            cycles.append(lone_pass_cycles([issue.record is not None for issue in spoke], iterations))
    return cycles
