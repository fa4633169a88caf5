# ------------------------------------------------------------------
# client.py  Coordinator side of the worker protocol
# ------------------------------------------------------------------

import dataclasses
import json
import os
import selectors
import signal
import subprocess
import time
from pathlib import Path

from tregaron_eco.workers.protocol import LOG_VARIABLE, PROTOCOL_VERSION, ROLE_VARIABLE, ROLES

WORKER_SCRIPT = Path(__file__).resolve().with_name("protocol.py")
STOP_GRACE_S = 10.0
READY_S = 120.0


@dataclasses.dataclass(frozen=True)
class Limits:
    load_s: float = 1800
    command_s: float = 600
    route_s: float = 5400
    extract_s: float = 2700

    def for_command(self, command):
        return {"load": self.load_s, "route": self.route_s, "extract": self.extract_s}.get(command, self.command_s)


@dataclasses.dataclass
class Reply:
    id: int
    ok: bool
    result: dict
    error: dict
    seconds: float
    rss_gb: float


class WorkerError(Exception):
    """An error reply; the worker lives on unless the code is internal."""

    def __init__(self, worker, command, error):
        self.worker = worker
        self.command = command
        self.code = error.get("code")
        self.message = error.get("message")
        self.detail = error.get("detail")
        super().__init__(f"{worker}: {command}: {self.code}: {self.message}")


class WorkerFailure(Exception):
    """The worker crashed, timed out, broke the protocol or passed its memory limit, and was stopped."""

    def __init__(self, worker, command, cause):
        self.worker = worker
        self.command = command
        self.cause = cause
        super().__init__(f"{worker}: {command}: {cause}")


class Worker:
    """One OpenROAD worker process and its pipes."""

    def __init__(self, name, role, log_path, *, memory_gb=None, limits=Limits(), openroad="openroad",
                 script=WORKER_SCRIPT, environment=None):
        if role not in ROLES:
            raise ValueError(f"unknown worker role {role}")
        self.name = name
        self.role = role
        self.log_path = Path(log_path)
        self.memory_gb = memory_gb
        self.limits = limits
        self.openroad = openroad
        self.script = Path(script)
        self.environment = dict(environment or {})
        self.process = None
        self.selector = None
        self.buffer = b""
        self.next_id = 1
        self.pending = {}
        self.peak_rss_gb = 0.0
        self.ready = None
        self.failed = None

    def __repr__(self):
        return f"Worker({self.name})"

    def __str__(self):
        return f"worker {self.name}"

    def __enter__(self):
        self.start()
        return self

    def __exit__(self, *exception):
        self.close()

    @property
    def pid(self):
        return self.process.pid if self.process else None

    def alive(self):
        return self.process is not None and self.process.poll() is None

    # ------------------------------------------------------------------
    # Start and stop
    # ------------------------------------------------------------------

    def start(self):
        self.log_path.parent.mkdir(parents=True, exist_ok=True)
        environment = dict(os.environ)
        environment.update(self.environment)
        environment[ROLE_VARIABLE] = self.role
        environment[LOG_VARIABLE] = str(self.log_path)
        with open(self.log_path, "ab") as log:
            self.process = subprocess.Popen(
                [self.openroad, "-python", "-no_init", "-no_splash", "-exit", str(self.script)],
                stdin=subprocess.PIPE, stdout=subprocess.PIPE, stderr=log, env=environment,
                cwd=str(self.log_path.parent), start_new_session=True)
        os.set_blocking(self.process.stdout.fileno(), False)
        self.selector = selectors.DefaultSelector()
        self.selector.register(self.process.stdout, selectors.EVENT_READ)
        self.pending[0] = ("ready", time.monotonic() + READY_S)
        reply = self.receive(0)
        result = reply.result
        if result.get("role") != self.role or result.get("protocol") != PROTOCOL_VERSION:
            self.stop()
            raise WorkerFailure(self, "ready", f"unexpected ready reply {result}")
        self.ready = result
        return result

    def stop(self):
        """SIGTERM to the worker's process group, then SIGKILL after the grace time."""
        if self.process is None:
            return
        # The worker leads its own session, and the group also holds any
        # scratch OpenROAD session that it started for a route.
        if self.process.poll() is None:
            try:
                os.killpg(self.process.pid, signal.SIGTERM)
            except ProcessLookupError:
                pass
            try:
                self.process.wait(STOP_GRACE_S)
            except subprocess.TimeoutExpired:
                try:
                    os.killpg(self.process.pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass
                self.process.wait()
        self._close_pipes()

    def quit(self, timeout=60.0):
        """Asks the worker to quit and waits for its exit; returns its exit status."""
        if not self.alive():
            self._close_pipes()
            return self.process.returncode if self.process else None
        try:
            self.call("quit", timeout=timeout)
            self.process.wait(timeout)
        except (WorkerFailure, WorkerError, subprocess.TimeoutExpired):
            self.stop()
        self._close_pipes()
        return self.process.returncode

    def close(self):
        if self.alive():
            self.quit()
        self._close_pipes()

    def _close_pipes(self):
        if self.selector is not None:
            self.selector.close()
            self.selector = None
        for stream in (self.process.stdin, self.process.stdout) if self.process else ():
            try:
                stream.close()
            except OSError:
                pass

    def _fail(self, command, cause):
        self.failed = cause
        self.stop()
        raise WorkerFailure(self, command, cause)

    # ------------------------------------------------------------------
    # Requests
    # ------------------------------------------------------------------

    def send(self, command, args=None, timeout=None):
        """Sends one request and returns its id; the reply is read by receive."""
        if self.failed:
            raise WorkerFailure(self, command, f"worker already failed: {self.failed}")
        if not self.alive():
            raise WorkerFailure(self, command, "worker is not running")
        request_id = self.next_id
        self.next_id += 1
        limit = timeout if timeout is not None else self.limits.for_command(command)
        line = json.dumps({"id": request_id, "cmd": command, "args": args or {}}, separators=(",", ":"),
                          allow_nan=False)
        try:
            self.process.stdin.write(line.encode("utf-8") + b"\n")
            self.process.stdin.flush()
        except (BrokenPipeError, OSError) as failure:
            self._fail(command, f"cannot write request: {failure}")
        self.pending[request_id] = (command, time.monotonic() + limit)
        return request_id

    def receive(self, request_id):
        """Waits for the reply to one request and returns it, raising on an error reply."""
        command, deadline = self.pending[request_id]
        while True:
            line = self._read_line(command, deadline)
            try:
                message = json.loads(line)
            except ValueError:
                self._fail(command, f"reply is not JSON: {line[:200]!r}")
            if not isinstance(message, dict) or not isinstance(message.get("ok"), bool):
                self._fail(command, f"reply is not a protocol message: {line[:200]!r}")
            reply = Reply(message.get("id"), message["ok"], message.get("result") or {},
                          message.get("error") or {}, float(message.get("seconds") or 0.0),
                          float(message.get("rss_gb") or 0.0))
            self.peak_rss_gb = max(self.peak_rss_gb, reply.rss_gb)
            if self.memory_gb is not None and reply.rss_gb > self.memory_gb:
                self._fail(command, f"peak memory {reply.rss_gb:.2f} GB is over the limit of {self.memory_gb} GB")
            if reply.id not in self.pending:
                self._fail(command, f"reply to unknown request {reply.id}")
            self.pending.pop(reply.id)
            if reply.id != request_id:
                self._fail(command, f"reply {reply.id} came before the reply to request {request_id}")
            if not reply.ok:
                if reply.error.get("code") == "internal":
                    self.failed = f"internal error: {reply.error.get('message')}"
                    try:
                        self.process.wait(STOP_GRACE_S)
                    except subprocess.TimeoutExpired:
                        pass
                    self.stop()
                raise WorkerError(self, command, reply.error)
            return reply

    def call(self, command, args=None, timeout=None):
        """Sends one request, waits for its reply and returns its result."""
        return self.receive(self.send(command, args, timeout)).result

    def _read_line(self, command, deadline):
        while True:
            end = self.buffer.find(b"\n")
            if end >= 0:
                line, self.buffer = self.buffer[:end], self.buffer[end + 1:]
                try:
                    return line.decode("utf-8")
                except UnicodeDecodeError:
                    self._fail(command, "reply is not UTF-8")
            remaining = deadline - time.monotonic()
            if remaining <= 0:
                self._fail(command, "time limit passed")
            self._check_memory(command)
            events = self.selector.select(min(remaining, 1.0))
            if not events:
                if self.process.poll() is not None:
                    self._fail(command, f"exited with status {self.process.returncode} without a reply")
                continue
            try:
                chunk = os.read(self.process.stdout.fileno(), 1 << 20)
            except BlockingIOError:
                continue
            if not chunk:
                self.process.wait()
                self._fail(command, f"exited with status {self.process.returncode} without a reply")
            self.buffer += chunk

    def _check_memory(self, command):
        # The peak resident size is read from /proc while a long request
        # runs, so that a runaway route is stopped before the machine swaps.
        if self.memory_gb is None:
            return
        try:
            with open(f"/proc/{self.process.pid}/status") as status:
                for line in status:
                    if line.startswith("VmHWM:"):
                        peak = int(line.split()[1]) / (1024.0 * 1024.0)
                        self.peak_rss_gb = max(self.peak_rss_gb, peak)
                        if peak > self.memory_gb:
                            self._fail(command, f"peak memory {peak:.2f} GB is over the limit of "
                                                f"{self.memory_gb} GB")
                        break
        except OSError:
            pass


def call_all(workers, command, args=None, timeout=None):
    """Sends one request to every worker, then collects the results in the same order."""
    if not isinstance(args, list):
        args = [args] * len(workers)
    ids = [worker.send(command, arguments, timeout) for worker, arguments in zip(workers, args)]
    return [worker.receive(request_id).result for worker, request_id in zip(workers, ids)]
