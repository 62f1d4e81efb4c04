"""Structural Verilog of one flat module, as Yosys and OpenROAD write it."""

import re


class ParseError(ValueError):
    pass

def _name(t):
    return t[1:] if t.startswith('\\') else t

class Netlist:
    def __init__(self, path, top=None):
        self.insts = {}     # name -> (cell, {pin: net})
        self.inputs, self.outputs = [], []
        self.assigns = []   # (lhs, rhs)
        self.wires = {}
        text = open(path).read()
        # module bodies
        mods = re.split(r"\bendmodule\b", text)
        for m in mods:
            mm = re.search(r"\bmodule\s+(\\\S+|\w+)", m)
            if not mm: continue
            if top and _name(mm.group(1)) != top: continue
            self._parse(m[mm.end():])
            break

    def _parse(self, body):
        # drop the port list
        body = body[body.index(';')+1:]
        for stmt in body.split(';'):
            s = stmt.strip()
            if not s: continue
            kw = s.split(None, 1)[0]
            if kw in ('input', 'output', 'wire', 'inout'):
                rest = s[len(kw):].strip()
                rng = None
                mr = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                if mr:
                    rng = (int(mr.group(1)), int(mr.group(2))); rest = mr.group(3)
                for n in rest.split(','):
                    n = _name(n.strip())
                    if not n: continue
                    bits = [n] if rng is None else [f"{n}[{i}]" for i in range(min(rng), max(rng)+1)]
                    if kw == 'input': self.inputs += bits
                    elif kw == 'output': self.outputs += bits
                    if rng is not None: self.wires[n] = rng
                continue
            if kw == 'assign':
                lhs, rhs = s[6:].split('=', 1)
                self.assigns.append((self._bits(lhs.strip()), self._bits(rhs.strip())))
                continue
            # instance: CELL NAME ( .PIN(net), ... )
            m = re.match(r"(\\\S+|\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", s, re.S)
            if not m:
                raise ParseError("unparsed statement: " + s[:120])
            cell, name, conns = _name(m.group(1)), _name(m.group(2)), m.group(3)
            pins = {}
            for pm in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", conns, re.S):
                bits = self._bits(pm.group(2)) if pm.group(2) else []
                pins[pm.group(1)] = bits[0] if len(bits) == 1 else (bits if bits else None)
            self.insts[name] = (cell, pins)

    def _bits(self, e):
        e = e.strip()
        if e.startswith('{'):
            out = []
            for part in self._split_concat(e[1:-1]):
                out += self._bits(part)
            return out
        m = re.match(r"(\d+)'([bh])([0-9a-fA-FxzXZ_]+)$", e)
        if m:
            w = int(m.group(1)); v = m.group(3).replace('_', '')
            b = bin(int(v, 16))[2:] if m.group(2) == 'h' else v
            b = b.zfill(w)[-w:]
            return ["1'b" + c for c in b]
        m = re.match(r"(\\\S+|\w+)\s*\[(\d+):(\d+)\]$", e)
        if m:
            n = _name(m.group(1)); a, b = int(m.group(2)), int(m.group(3))
            step = -1 if a > b else 1
            return [f"{n}[{i}]" for i in range(a, b + step, step)]
        m = re.match(r"(\\\S+)\s*(\[\d+\])?$", e)
        if m:
            n = _name(m.group(1))
            if m.group(2): return [n + m.group(2)]
            if n in self.wires:
                lo, hi = min(self.wires[n]), max(self.wires[n])
                return [f"{n}[{i}]" for i in range(hi, lo - 1, -1)]
            return [n]
        m = re.match(r"(\w+)(\[\d+\])?$", e)
        if m:
            n = m.group(1)
            if m.group(2): return [n + m.group(2)]
            if n in self.wires:
                lo, hi = min(self.wires[n]), max(self.wires[n])
                return [f"{n}[{i}]" for i in range(hi, lo - 1, -1)]
            return [n]
        raise ParseError("unparsed expression: " + e)

    @staticmethod
    def _split_concat(s):
        parts, depth, cur = [], 0, ''
        for c in s:
            if c == ',' and depth == 0:
                parts.append(cur); cur = ''
            else:
                depth += c == '{'; depth -= c == '}'; cur += c
        if cur.strip(): parts.append(cur)
        return parts
