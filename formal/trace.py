#!/usr/bin/env python3
# Counterexample trace converter

import re
import sys

RULE = re.compile(r'^Rule "([^"]+)"((?:, \w+: [^,]+)*) fired\.$')
ASSIGN = re.compile(r'^([\w\[\].]+):(.*)$')


def read_trace(lines):
    """Return the error text and the list of (rule, params, state before)."""
    error = None
    start = None
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith('The following is the error trace'):
            error = lines[index + 2].strip()
            start = index + 3
            break
        match = re.match(r'liveness property (".*") violated:', text)
        if match:
            error = ('liveness ' + match.group(1)
                     + ' cannot be reached from the last step')
            start = index + 1
            break
    if error is None:
        raise SystemExit('no counterexample in the log')

    state = {}
    steps = []
    started = False
    for line in lines[start:]:
        text = line.strip()
        if text.startswith('End of the error trace') or text.startswith('====='):
            break
        if re.match(r'^\d+ states, ', text):
            break
        if text.startswith('Startstate'):
            started = True
            continue
        match = RULE.match(text)
        if match:
            params = {}
            for part in match.group(2).split(', ')[1:]:
                key, value = part.split(': ')
                params[key] = value
            steps.append((match.group(1), params, dict(state)))
            continue
        match = ASSIGN.match(text)
        if match and started:
            state[match.group(1)] = match.group(2)
    return error, steps, state


def message_text(state, prefix, no_hiss):
    kind = state[prefix + '.kind']
    fields = ['epoch=' + state[prefix + '.epoch']]
    if kind in ('HEADER', 'DATA', 'RST', 'ACK', 'SYNACK'):
        fields.append('seq=' + state[prefix + '.seq'])
    hiss = state.get(prefix + '.hiss')
    if hiss is not None and hiss != no_hiss:
        fields.append('hiss=' + hiss)
    if kind == 'HEADER':
        fields.append('resume=' + state[prefix + '.value'])
        fields.append('first=' + state[prefix + '.first'])
    if kind == 'DATA':
        fields.append('byte=' + state[prefix + '.value'])
    if kind == 'RST' and state.get(prefix + '.acked') == 'true':
        fields.append('ack')
    return kind.lower() + ' ' + ' '.join(fields)


def pipeline_lines(steps):
    for cycle, (rule, params, state) in enumerate(steps):
        if rule == 'ack':
            yield '%d conn=%s ack' % (cycle, params['conn'])
        elif rule == 'service':
            due = ' due' if params['due'] == 'true' else ''
            yield '%d conn=%s service%s' % (cycle, state['service_next'], due)
        elif rule == 'idle':
            yield '%d idle' % cycle
        else:
            raise SystemExit('unknown rule ' + rule)


def message_lines(steps, no_hiss):
    for number, (rule, params, state) in enumerate(steps):
        if rule == 'router starts a record':
            event = 'router record offset=%s length=%s' % (state['written'], params['len'])
        elif rule == 'router write done':
            event = 'router written tail=%d' % (
                int(state['rec_start']) + int(state['rec_len']))
        elif rule == 'engine opens':
            event = 'engine open epoch=%s una=%s' % (params['e'], state['una'])
        elif rule == 'engine timer':
            if state['estate'] == 'SYN_SENT':
                event = 'engine timeout syn'
            else:
                event = 'engine timeout snd_nxt=%s' % state['snd_una']
        elif rule == 'engine sends':
            event = 'engine send seq=%s' % state['snd_nxt']
        elif rule == 'engine reset':
            event = 'engine reset'
        elif rule == 'stager sends':
            event = 'stager send %s' % state['desc[0].kind'].lower()
        elif rule == 'board receives':
            event = 'board receive ' + message_text(state, 'up[%s]' % params['s'], no_hiss)
        elif rule == 'host receives':
            event = 'host receive ' + message_text(state, 'down[%s]' % params['s'], no_hiss)
        elif rule == 'host resets':
            event = 'host reset'
        elif rule == 'down message lost':
            event = 'network lose ' + message_text(state, 'down[%s]' % params['s'], no_hiss)
        elif rule == 'up message lost':
            event = 'network lose ' + message_text(state, 'up[%s]' % params['s'], no_hiss)
        elif rule == 'stream complete':
            event = 'idle'
        else:
            raise SystemExit('unknown rule ' + rule)
        yield '%d conn=0 %s' % (number, event)


def main():
    log, name = sys.argv[1], sys.argv[2]
    with open(log) as handle:
        lines = handle.read().splitlines()
    error, steps, _ = read_trace(lines)
    error = re.sub(r'^Assertion failed: \S+: ', '', error)
    error = re.sub(r'\S+\.m:[\d.\-]+: ', '', error)

    model = 'pipeline' if name.startswith('pipeline') else 'message'
    print('# %s' % name)
    print('# model %s, %d steps' % (model, len(steps)))
    if model == 'pipeline':
        body = list(pipeline_lines(steps))
    else:
        # Read the value that stands for no host ISS from the checked model
        with open(re.sub(r'\.log$', '.m', log)) as handle:
            no_hiss = re.search(r'HOST_ISS *: *(\d+);', handle.read()).group(1)
        body = list(message_lines(steps, no_hiss))
    for line in body:
        print(line)
    print('# fails: %s' % error)


if __name__ == '__main__':
    main()
