# -----------------------------------------------------------------------------
# thrift.py : Thrift compact protocol reader for page headers
# -----------------------------------------------------------------------------

import struct

T_STOP, T_TRUE, T_FALSE, T_BYTE, T_I16, T_I32, T_I64 = 0, 1, 2, 3, 4, 5, 6
T_DOUBLE, T_BINARY, T_LIST, T_SET, T_MAP, T_STRUCT = 7, 8, 9, 10, 11, 12


class CompactReader:
    """Structs come back as dicts keyed by field id."""

    def __init__(self, data, position=0):
        self.data = data
        self.position = position

    def byte(self):
        if self.position >= len(self.data):
            raise EOFError("Thrift data ends inside a struct")
        value = self.data[self.position]
        self.position += 1
        return value

    def varint(self):
        shift = result = 0
        while True:
            byte = self.byte()
            result |= (byte & 0x7F) << shift
            if not byte & 0x80:
                return result
            shift += 7

    def zigzag(self):
        value = self.varint()
        return (value >> 1) ^ -(value & 1)

    def value(self, kind):
        if kind in (T_TRUE, T_FALSE):
            return kind == T_TRUE
        if kind == T_BYTE:
            return self.byte()
        if kind in (T_I16, T_I32, T_I64):
            return self.zigzag()
        if kind == T_DOUBLE:
            start = self.position
            self.position += 8
            return struct.unpack("<d", bytes(self.data[start:self.position]))[0]
        if kind == T_BINARY:
            length = self.varint()
            start = self.position
            self.position += length
            if self.position > len(self.data):
                raise EOFError("Thrift data ends inside a binary field")
            return bytes(self.data[start:self.position])
        if kind in (T_LIST, T_SET):
            header = self.byte()
            size, element = header >> 4, header & 0xF
            if size == 15:
                size = self.varint()
            # booleans inside a list are whole bytes
            if element in (T_TRUE, T_FALSE):
                return [self.byte() == 1 for _ in range(size)]
            return [self.value(element) for _ in range(size)]
        if kind == T_MAP:
            size = self.varint()
            if size == 0:
                return {}
            types = self.byte()
            return {self.value(types >> 4): self.value(types & 0xF) for _ in range(size)}
        if kind == T_STRUCT:
            return self.struct()
        raise ValueError(f"Thrift type {kind} is unknown")

    def struct(self):
        fields = {}
        last = 0
        while True:
            header = self.byte()
            kind = header & 0xF
            if kind == T_STOP:
                return fields
            delta = header >> 4
            last = last + delta if delta else self.zigzag()
            fields[last] = self.value(kind)
