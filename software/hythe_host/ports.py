# -----------------------------------------------------------------------------
# ports.py : UDP page transport of one port
# -----------------------------------------------------------------------------

import socket

from .errors import TransportError


class PortLink:
    def __init__(self, config):
        self.number = config.number
        self.send_to = config.send_to
        self.listen_on = config.listen_on
        try:
            self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
            self.socket.setsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF, 1 << 22)
            self.socket.bind(self.listen_on)
            self.socket.setblocking(False)
        except OSError as error:
            raise TransportError(f"port {self.number}: cannot listen on "
                                 f"{self.listen_on[0]}:{self.listen_on[1]}: "
                                 f"{error.strerror or error}") from None

    def fileno(self):
        return self.socket.fileno()

    def send(self, payload):
        try:
            self.socket.sendto(payload, self.send_to)
        except OSError as error:
            raise TransportError(f"port {self.number}: cannot send to "
                                 f"{self.send_to[0]}:{self.send_to[1]}: "
                                 f"{error.strerror or error}") from None

    def receive(self):
        """Every datagram waiting, without blocking."""
        payloads = []
        while True:
            try:
                payloads.append(self.socket.recv(1 << 16))
            except (BlockingIOError, InterruptedError):
                return payloads
            except OSError as error:
                raise TransportError(f"port {self.number}: {error.strerror or error}") from None

    def close(self):
        self.socket.close()
